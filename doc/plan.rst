.. ==========================================================================
.. plan.rst : Admiralty-BWR block specification
.. ==========================================================================

==========================================
Admiralty-BWR baseline and gain restorer
==========================================

1 Overview
==========

Admiralty-BWR restores baseline wander and gain for one 50G PON OLT receive
port. Each clk_ln cycle (1036.8 MHz) it takes 48 six-bit samples from the
receive AFE, sets the AFE's VGA code from a preamble histogram, subtracts a
centered estimate of the wander, equalizes each sample with a short FFE trained
by sign-data LMS, and sends 48 hard decisions and 48 three-bit soft values to
the FEC decoder. Throughput is 48 samples in every cycle, at any tap count,
with no stall. The OLT chip places eight copies side by side.

The block is one flat level, ``bwr``. Ports, registers and the descriptor and
status formats are given in the interface specification (doc/interface.rst).
This document gives the function to bit accuracy, the pipeline, clocks and
resets, the floorplan and the clock trunk. The reference model (model/bwr_model.py)
implements sections 3 to 6 and is the source of every expected value in the
testbench.

Cycle numbering: port cycle *k* is the clk_ln cycle in which a value is
present at a port and sampled by the rising edge that ends it. Samples are
6-bit two's complement. Lane *i* of adc_data is bits [6i+5:6i], lane 0 is the
earliest sample in time.

2 Notation
==========

The following operators are used throughout.

=================  ==============================================================
Operator           Meaning
=================  ==============================================================
``a >>> n``        arithmetic shift right (floor division by 2^n)
``sat_w(a)``       clamp to the w-bit two's complement range
``sgn(a)``         1 when a < 0, else 0 (the sign bit)
``|a|``            magnitude; the magnitude of -2^(w-1) is 2^(w-1)
=================  ==============================================================

3 Bursts and the burst timer
============================

3.1 Line time
-------------

The block keeps a 20-bit line time T in clk_ln cycles. T is 0 in the port
cycle in which cfg_sync is 1 after a cycle in which it was 0, and increments by
one in every later cycle, modulo 2^20. The same rising edge of cfg_sync sets the
clk_cfg phase (section 7.2). Neither reset changes T. The MAC computes
descriptor start times on the same base, since the chip drives cfg_sync to all
ports and to the control processor from one register.

For a time X, X is *reached* in a cycle with line time T when
(T - X) mod 2^20 < 2^19.

3.2 Descriptors
---------------

A descriptor is two 32-bit words on the MAC port (format in the interface
specification): length L (17 bits, cycles; 0 is taken as 1), the 25G flag, the
starting VGA code, a 7-bit tag, the expected start time S (20 bits) and the
arrival half-window W (11 bits). Bit 31 marks the first word. After any reset
the assembler discards words until a first word arrives; a second word with no
first word ahead of it, and a first word followed by another first word, are
discarded and counted in DESC_DROP.

Assembled descriptors wait in order. The oldest is the *head*.

3.3 Arming, acceptance and retirement
-------------------------------------

The head is *armed* in the first cycle in which S - W - 4 is reached, or when
it becomes the head if that time is already reached. Arming:

- opens regions A and B (section 7.3),
- snapshots the configuration registers for the coming burst (section 3.5),
- sets vga_code to the descriptor's starting code, with a one-cycle
  vga_update pulse, in port cycle (arm cycle + 1) or later.

A port cycle *k* with adc_valid = 1 *starts a burst* when the head is armed,
no burst is in progress, the previous burst started at least 8 cycles earlier,
and T_k lies in the arrival window: (T_k - (S - W)) mod 2^20 <= 2W.
That cycle is the burst's first cycle k0 (sob). The burst continues in each
following cycle while adc_valid = 1, up to L cycles in all. Its last cycle ke
(eob) is the earlier of k0 + L - 1 and the last cycle before adc_valid falls.

A port cycle with adc_valid = 1 that is not part of a burst is a *sample
without a descriptor*. It is dropped and counted in NODESC_COUNT, and the next
status word carries the nodesc flag.

If S + W + 8 is reached and no burst has started for the armed head, the head
is retired with a status word flagged "no burst" (tag, the starting VGA code,
trim 64). A head whose S + W is already reached when it becomes the head is
retired at once in the same way.

A burst's head is retired at its end. Its status word is pushed after both ke
and the gain unit's result (section 4.4) have passed.

Each burst takes a 2-bit burst number, 0 after reset and incremented at each
burst start. It travels with the samples as a side bit and selects the
burst's configuration, trim and pair phase downstream.

A burst is flagged *short* when it starts fewer than 160 cycles after the
previous burst's start. The estimator's three window-sum sets serve every
overlap only when bursts start at least 160 cycles apart (section 5.4).

3.4 Side bits
-------------

Each cycle's samples carry these side bits through the pipeline.

==========  =====  ==============================================================
Bit         Name   Meaning
==========  =====  ==============================================================
0           valid  part of a burst
1           sob    first cycle of the burst
2           eob    last cycle of the burst
3           rate25 25G burst (each bit sampled twice)
5:4         bnum   burst number
6           mark   gain-trim marker: first cycle under the new VGA code
7           -      0
==========  =====  ==============================================================

Data of a cycle with valid = 0 is 0 wherever it is used (section 5 and 6).

3.5 Configuration sampling
--------------------------

The configuration registers (GAIN_WINDOW, GAIN_TARGET, LMS_CTRL, COEF0 to
COEF3, SOFT_THRESH) are copied when a burst's descriptor is armed, into a copy
held per burst number. Every unit uses the copy of the burst number that
travels with the sample, so an AXI write acts from the next armed burst and
never on the tail of a burst still in the pipeline. The order of a write that
completes within two clk_cfg cycles of an arm and that arm is free.

4 Preamble gain unit
====================

4.1 Peaks and histogram
-----------------------

In each burst cycle, lanes 8g to 8g+7 form group g (g = 0..5). The group's peak
is min(31, max |x|) over its eight samples. A 32-bin histogram counts the six
peaks of each cycle over the *window*: the burst cycles k0 to
kw = min(k0 + Wg - 1, ke), where Wg is GAIN_WINDOW (values under 16 are taken
as 16). The histogram is cleared at each burst start.

4.2 Percentile search
---------------------

With N the number of peaks counted (6 per window cycle) and P the programmed
percentile (8 bits), Q = (N * P) >> 8. The selected bin p is the smallest b for
which the count of bins 0 to b is greater than Q. Since P <= 255, p always
exists.

4.3 VGA code and gain trim
--------------------------

The VGA code step is 0.5 dB. With the target bin Tg (GAIN_TARGET, 1..31; 0 is
taken as 1) and p' = max(p, 1):

- delta = DB2[Tg] - DB2[p'], with DB2[x] = round(40 log10 x),
- u = start code + delta, vga = min(63, max(0, u)),
- r = min(15, max(-16, u - vga)), trim = TRIM[r], with TRIM[r] = round(64 * 10^(r/40)).

The tables are listed below, index from 0.

==========  =======================================================================================================
Table       Values
==========  =======================================================================================================
DB2[0..31]  0 0 12 19 24 28 31 34 36 38 40 42 43 45 46 47 48 49 50 51 52 53 54 54 55 56 57 57 58 58 59 60
TRIM[-16..15]  25 27 29 30 32 34 36 38 40 43 45 48 51 54 57 60 64 68 72 76 81 85 90 96 101 107 114 121 128 135 143 152
==========  =======================================================================================================

trim is unsigned with 6 fraction bits (64 is 1.0). It is held per burst
number.

4.4 Timing of the VGA update
----------------------------

The new code is at vga_code, with a one-cycle vga_update pulse, in port cycle
kv = kw + 12. The pipeline is 1 input, 2 peak, 1 bin, 5 search, 2 code and 1
output stage.

The gain-trim marker is set on the burst cycle km = kv + D_afe, where D_afe is
GAIN_TARGET.afe_delay, the AFE's response time in cycles. No cycle is marked
if km > ke.

4.5 Pair phase
--------------

For 25G bursts the gain unit finds which lane pairs carry one bit. Over burst
cycles k0 to min(k0 + 31, ke) it counts sign changes between lanes i and i+1,
for i = 0..46: Ce for even i and Co for odd i. The pair phase is 0 when
Ce <= Co (bits on lanes 2j, 2j+1), else 1 (bits on lanes 2j+1, 2j+2). It is held
per burst number and read by the slicer. It is measured for 50G bursts too
and is then unused.

5 Wander estimator and restore
==============================

5.1 Settled samples and level records
-------------------------------------

The neighbour distance d is 1 for 50G and 2 for 25G bursts. Sample i of a
burst cycle is *settled* when sgn(x[i-d]) = sgn(x[i]) = sgn(x[i+d]). Indices
below 0 refer to lanes 48+i-d of the previous cycle, and above 47 to lanes of
the next cycle. A sample whose neighbour lies in a cycle outside the same burst
is not settled.

Each cycle n gives a *level record*:

=====  ======  =================================================================
Field  Width   Value
=====  ======  =================================================================
SH     16      sum of settled samples with x >= 0
NH     8       count of settled samples with x >= 0
SL     16      sum of settled samples with x < 0 (two's complement)
NL     8       count of settled samples with x < 0
=====  ======  =================================================================

A record is 64 bits ([15:0] SH, [23:16] NH, [39:24] SL, [47:40] NL, rest 0).
Records of cycles outside a burst are zero and belong to no set.

5.2 Window-sum sets
-------------------

The estimate for sample cycle t uses the records of its burst in the centered
window t-256 to t+255 (512 records). Three window-sum sets are kept. A set
holds a burst number, a first record index F, a last index E (open while the
burst runs), the sums SH, NH, SL, NL and the held levels LH, LL. In each cycle n,
in this order:

1. Each set subtracts record n-512 when F <= n-512 <= E.
2. If record n starts a burst, the next set in turn (0, 1, 2, 0, ...; set 0
   first after reset) is taken for it: burst number, F = n, E open, sums equal
   to record n, LH = LL = 0.
3. Otherwise, if record n carries the gain-trim marker, its burst's set
   restarts: F = n and the sums equal record n. LH and LL are kept.
4. Otherwise, a burst record is added to its burst's set.
5. If record n ends the burst, E = n for its set.

So a window never spans two bursts, and never mixes records from before and
after the VGA change.

5.3 Levels and estimate
-----------------------

In every cycle n, each set computes its levels from its sums after the update.
For the high level, with the count N = NH (the window's NH sum) and the sum
S = SH:

- e = floor(log2 N), m = N >> (e-7) when e >= 7, else N << (7-e) (128 <= m <= 255),
- R[m] = floor(65536 / m),
- LH = (S * R[m]) >> (e + 7).

LL is computed in the same way from SL and NL with an arithmetic shift. When
a count is 0, that level keeps its last value. Levels are in quarter LSBs
(two fraction bits). The estimate is Est = (LH + LL) >>> 1.

The estimate computed at record n is the estimate for sample cycle t = n - 255
of the set's burst.

5.4 Set sharing
---------------

A set serves its burst from F until the estimate for the burst's last sample,
255 cycles after E. With starts at least 160 cycles apart, the third burst
after it starts at least 320 cycles after E's burst ended, so no live set is
taken. A short burst (flagged in status) can take a live set, and a sample
whose burst holds no set is restored with an estimate of 0.

5.5 Restore
-----------

For each lane of a valid sample cycle t of burst b, with Est the estimate of
the set holding burst b:

    r = sat8(4x - Est)

r is 8-bit two's complement with two fraction bits. Cycles with valid = 0
give r = 0.

5.6 Delay line
--------------

Ten 128 x 64 SRAMs in two banks of five delay each cycle's 288 sample bits and
8 side bits (320 bits with padding). Bank 0 takes even cycles and bank 1 odd
cycles, so each entry is overwritten 256 cycles after it is written, and each
bank reads the entry that its next write will overwrite. A read and a write
never meet on one address. After a reset, entries are marked valid only once
the fill count of writes since reset has reached the delay, so no SRAM content
from before the reset is used. The four level-record SRAMs take one record
each in turn, so an entry lives 512 cycles. The trailing record is read one
cycle ahead of its overwrite and held in a register.

6 Equalizer, LMS and slicer
===========================

6.1 FFE
-------

FFE_TAPS = K taps (2 to 4, 3 by default), main tap index m = 1 for K >= 3 and
m = 0 for K = 2. Coefficients c_k are 10-bit two's complement with 8 fraction
bits (256 is 1.0), the same for all 48 lanes. For lane i of cycle t:

    y_i = sat8( (sum over k of c_k * r[i+k-m]) >>> 8 )

Lanes below 0 and above 47 are taken from the previous and next cycle (0 when
that cycle is not valid). y = 0 in cycles with valid = 0.

6.2 LMS
-------

For each lane of a valid cycle, d_i = -1 when y_i < 0, else +1, and
e_i = y_i - d_i * TGT (TGT from LMS_CTRL). The gradient of tap k is

    g_k = sum over i of (sgn(r[i+k-m]) ? -e_i : e_i)

with neighbour lanes as in the FFE. With j the cycle's index in its burst
(0 at sob) and U(j) the coefficients used by the products of burst cycle j:

- U(j) = the burst's initial coefficients (COEF0 to COEF3) for j <= D,
- U(j) = sat10(U(j-1) - (g(j-1-D) >>> mu)) for j > D, when LMS is enabled,
  else U(j) = U(j-1),
- at the marked cycle j = jm, the main tap is then replaced by
  sat10((U_m(jm) * trim) >>> 6), with the burst's trim.

D is the LMS loop delay in cycles, fixed by the pipeline (table in section 8).
Gradients of earlier bursts are never applied. The initial coefficients are
loaded three cycles before the burst's first sample reaches the products.

6.3 Slicer
----------

For 50G bursts, lane i gives hard = 1 when y_i >= 0, and the magnitude
a = |y_i| is compared with the thresholds t1, t2, t3 of SOFT_THRESH:
q = 3 if a >= t3, 2 if a >= t2, 1 if a >= t1, else 0. The soft value is
{hard, q[1:0]}.

For 25G bursts the slicer adds the two samples of each bit, p = y_a + y_b, in
the burst's pair phase: lanes (2j, 2j+1) in phase 0, and (2j+1, 2j+2) in phase 1,
where lane 47 pairs with lane 0 of the next cycle and lane 0 with lane 47 of
the previous cycle. hard = 1 when p >= 0, and a = |p| is compared with 2 t1,
2 t2 and 2 t3. Both lanes of a pair give the same hard and soft value. A
partner lane in a cycle that is not valid counts as y = 0.

fec_valid, fec_sob, fec_eob and fec_rate25 are the cycle's side bits. All fec
outputs are 0 in cycles with fec_valid = 0.

7 Clocks, modes and resets
==========================

7.1 Clocks
----------

The clocks are listed in the following table.

=========  ==============================================  ==========  =========
Clock      Source                                          SDC period  Insertion
=========  ==============================================  ==========  =========
clk_ln     port clk_ln, west edge                          964.5 ps    350 ps
clk_cfg    clock gate on the clk_ln tree, every second     1929.0 ps   420 ps
           edge
clk_mac    port clk_mac, east edge, asynchronous           3215.0 ps   -
clk_shift  port clk_shift, west edge, shift mode only      10000 ps    -
=========  ==============================================  ==========  =========

7.2 clk_cfg phase
-----------------

A phase flop toggles in every clk_ln cycle and is set to 1 by the rising edge
of cfg_sync. The clk_cfg gate passes the clk_ln edge that follows each cycle in
which the flop is 1. So the first clk_cfg edge after cfg_sync rises is the
clk_ln edge one cycle after the one that samples it. The flop has no reset.

7.3 Regional clock gates
------------------------

Four gates divide the clk_ln tree: A (ingress and gain), B (estimator and
delay line), C (restore, FFE and LMS) and D (slicer and outputs). The burst
timer opens A and B at arm, and C and D at the burst's first cycle. Each
closes when its pipeline holds no valid sample, record or pending result, that
is after the drain time of the table in section 8 has passed since the last
burst's end with no burst armed or running. Every gate is open while its
region's reset stage is asserted. Registers outside the gates: the burst
timer, the valid detector, the reset synchronizers, mac_if, the clk_cfg phase
flop and the line time.

7.4 Resets
----------

rst_ln_n resets clk_ln and clk_cfg logic and rst_mac_n resets clk_mac logic.
Both are asserted asynchronously and released through two-stage synchronizers.
Control registers then reset synchronously from a reset pipeline with one stage
per region. Datapath registers have no reset.

rst_ln_n alone: every burst in the pipeline is dropped, fec_valid is 0 from the
second cycle of the reset, queued descriptors are discarded, and the first
status word after the reset carries the reset flag. The AXI port follows the
protocol's reset rule: a transfer in flight is lost on both sides.

rst_mac_n alone: both FIFOs are cleared on both sides, queued descriptors and
status words are discarded, and the block's clk_ln logic runs on. A burst in
progress completes, but its status word is lost if it is pushed before the MAC
side is out of reset.

Either reset clears both pointers of each FIFO, through a synchronizer into
the other clock. mac_desc_ready and mac_status_valid stay 0 until both sides
are out of reset.

Minimum lengths: rst_ln_n 32 clk_ln cycles, rst_mac_n 8 clk_mac cycles. Both
clocks must run during a reset.

7.5 Modes
---------

In shift mode test_mode = 1 and scan_en = 1. A mux at the clk_ln root selects
clk_shift, the clk_mac mux takes the clk_ln tree's east end, and every clock
gate is held open by its test enable. Mode entry: stop clk_ln and clk_mac,
set test_mode, then start clk_shift; exit in the reverse order, then apply
rst_ln_n and rst_mac_n.

8 Pipeline
==========

The pipeline depths are fixed by the RTL and listed here. The model uses the
same figures.

=================================  =========  =====================================
Figure                             Cycles     Meaning
=================================  =========  =====================================
LAT                                tbd        adc_data port cycle to fec port cycle
VGA latency                        12         window's last sample to vga_code
D                                  tbd        LMS loop delay
=================================  =========  =====================================
