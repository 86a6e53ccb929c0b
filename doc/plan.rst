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
status formats are given in the interface specification.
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
``abs(a)``            magnitude; the magnitude of -2^(w-1) is 2^(w-1)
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
  vga_update pulse, in port cycle (arm cycle + 1) or later. The code and its
  pulse are left out for a burst of one to four cycles that ends within five
  cycles of the previous burst's end, because its histogram window (section
  4.1) has then ended before the arm.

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
retired at once in the same way, and the next descriptor becomes the head.
A head that becomes the head in the cycle T = S + W is retired at once and
starts no burst. A head retired at once is not armed, so its starting code
is not shown.

A burst's head is retired at its end, and the next descriptor becomes the head
in port cycle ke + 1. It is armed in port cycle ke + 6, once the end has
reached the burst timer, or by its own burst's start in port cycle k0 + 4 if
that is earlier, and not before even when its S - W - 4 is reached. The end
reaches the timer four cycles after ke, so a next head whose S + W is reached
in ke + 1 is retired while the burst may still run, as soon as no later end
could leave its S + W unreached. The descriptor behind it can start a burst
from port cycle max(ke + 1, K + 4), where T_K is the retired head's S + W, so
from ke + 5 at the latest. Each further head retired at once in a row adds two
cycles to K + 4 while its descriptor is already in the block. Such a
descriptor became the head before its S + W, so it is retired at once only
when its S + W lies before the first cycle from which it can start. Otherwise
its burst can start in any cycle of its window from that cycle on, the
window's last included. This applies only behind a burst. An armed head
that times out is retired when its S + W + 8 is reached, and the
descriptor behind it becomes the head in that cycle; each head retired at
once in a row behind it adds two cycles to that cycle, as behind a burst.
Such a head, and any head that becomes the head while no burst runs and
none has just ended, is retired at once when the cycle in which it becomes
the head is its S + W or later.

A descriptor that reaches the burst timer after ke + 1 (section 8, second
word to arm) becomes the head in the first cycle in which it can be armed,
and its S + W is judged for that cycle, even when the end has not yet
reached the timer.

A burst's status word is pushed after both ke and the gain unit's result
(section 4.4) have passed. Status words are pushed in descriptor order, each
when the status FIFO has room (interface specification, section 4.2). A head
is retired without a burst only while fewer than five status words wait in
the block, and otherwise waits until a word has left.

Each burst takes a 6-bit burst number. The first burst after an rst_ln_n
takes burst number 0, and each later start adds one, modulo 64. rst_mac_n
alone leaves the number running. Starts are at least 8 cycles apart, so burst
b + 64 starts at least 505 cycles after burst b ends. A sample leaves the
block LAT = 276 cycles after it arrives, and the estimator serves a burst
until 255 cycles after its end (section 5.4), so the number names one burst
for as long as any of its samples, records or estimates is in the block. Its
two low bits travel with the samples as side bits and go into the status
word. The whole number travels in the spare bits (section 3.4) and finds the
burst's window-sum set and pair phase.

A burst is flagged *short* when it starts fewer than 160 cycles after the
previous burst's start. The estimator's three window-sum sets serve every
overlap only when bursts start at least 160 cycles apart (section 5.4).

3.4 Side bits
-------------

Each cycle's samples carry these side bits through the pipeline.

==========  ======  ==============================================================
Bit         Name    Meaning
==========  ======  ==============================================================
0           valid   part of a burst
1           sob     first cycle of the burst
2           eob     last cycle of the burst
3           rate25  25G burst (each bit sampled twice)
5:4         bnum    two low bits of the burst number
6           mark    gain-trim marker, first cycle under the new VGA code
7           \-      0
==========  ======  ==============================================================

Data of a cycle with valid = 0 is 0 wherever it is used (section 5 and 6).

Each cycle also carries 24 spare bits through the delay line. They carry the
burst's settings in the cycles listed below, counted from its first cycle k0.
The next burst starts 8 cycles or more after k0, so cycles k0 to k0 + 7
belong to this burst alone, whether or not they are valid. The marked cycle
km lies at least 27 cycles after k0 (section 4.4).

=========  =======  =========================================================
Cycle      Bits     Content
=========  =======  =========================================================
k0         5:0      burst number
k0 + 2     9:0      COEF0
           19:10    COEF1
           23:20    mu (LMS_CTRL)
k0 + 3     9:0      COEF2
           19:10    COEF3
           20       LMS enable (LMS_CTRL)
k0 + 4     6:0      TGT (LMS_CTRL)
           12:7     burst number
k0 + 5     23:0     SOFT_THRESH
km         7:0      gain trim
others     7:0      gain trim of the last result, not read
=========  =======  =========================================================

Bits not listed are 0. The coefficients of taps beyond FFE_TAPS are 0 and
are not read.

3.5 Configuration sampling
--------------------------

The configuration registers (GAIN_WINDOW, GAIN_TARGET, LMS_CTRL, COEF0 to
COEF3, SOFT_THRESH) are copied when a burst's descriptor is armed. A head
armed by its own burst's start takes the registers of that cycle. The gain
unit takes GAIN_WINDOW and GAIN_TARGET from the head at the burst's start.
The copy of LMS_CTRL, the coefficients and SOFT_THRESH is held apart at the
start, since the next head can be armed a few cycles later, and travels in
the spare bits of cycles k0 + 2 to k0 + 5 (section 3.4). Every unit therefore
uses its burst's own copy, so an AXI write acts from the next armed burst and
never on the tail of a burst still in the pipeline. The order of an arm and a
write whose acceptance cycle ends in one of the five clk_ln cycles before the
arm cycle is free.

The burst timer takes this copy in the cycle in which k0 leaves the ingress
(I0). The copy then holds from I0 + 1 until the next start replaces it,
I0 + 8 at the earliest, and the ingress sends it in cycles I0 + 2 to I0 + 5.

Behind the delay line each field is taken off the spare bits into a
register. It holds from the cycle after its spare-bit cycle until the next
burst's copy replaces it, 8 cycles later at the earliest. Each reader
registers its fields at a fixed point of the burst and keeps them until the
next burst reaches that point. The following table gives these times in
cycles from the one in which k0 leaves the delay line (d0). The marked cycle
leaves the delay line in cycle dm, and the next burst's marked cycle at least
28 cycles later.

==========================  =================  ===========================================  ========
Field                       Held               Taken by                                     At
==========================  =================  ===========================================  ========
COEF0, COEF1, mu            d0 + 3 to d0 + 10  LMS, as k0 leaves the restore                d0 + 9
COEF2, COEF3, LMS enable    d0 + 4 to d0 + 11  LMS, as k0 leaves the restore                d0 + 9
TGT                         d0 + 5 to d0 + 12  LMS, as k0 leaves the restore                d0 + 9
Burst number                d0 + 5 to d0 + 12  restore, as k0 enters the set selection      d0 + 6
Burst number                d0 + 5 to d0 + 12  slicer, one cycle before k0 arrives          d0 + 12
SOFT_THRESH                 d0 + 6 to d0 + 13  slicer, one cycle before k0 arrives          d0 + 12
Gain trim                   dm + 1 to dm + 28  LMS, three cycles before the marked cycle    dm + 6
==========================  =================  ===========================================  ========

4 Preamble gain unit
====================

4.1 Peaks and histogram
-----------------------

In each burst cycle, lanes 8g to 8g+7 form group g (g = 0..5). The group's peak
is min(31, max abs(x)) over its eight samples. A 32-bin histogram counts the six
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

==============  =======================================================================================================
Table           Values
==============  =======================================================================================================
DB2[0..31]      0 0 12 19 24 28 31 34 36 38 40 42 43 45 46 47 48 49 50 51 52 53 54 54 55 56 57 57 58 58 59 60
TRIM[-16..15]   25 27 29 30 32 34 36 38 40 43 45 48 51 54 57 60 64 68 72 76 81 85 90 96 101 107 114 121 128 135 143 152
==============  =======================================================================================================

trim is unsigned with 6 fraction bits (64 is 1.0). It reaches the LMS in the
spare bits of the marked cycle (sections 3.4 and 6.2), since the result is
known by kv and km is kv or later.

4.4 Timing of the VGA update
----------------------------

The new code is at vga_code, with a one-cycle vga_update pulse, in port cycle
kv = kw + 12. The pipeline is 1 input, 2 peak, 1 bin, 5 search, 2 code and 1
output stage. The search takes Q, the target bin Tg and the starting code with
the window's last cycle and carries them down its pipeline, so a burst that
starts 8 cycles later cannot change them. Every gain result and every
starting code shown gives a pulse, even when the code is unchanged, and a
starting code follows any gain result still due.

The gain-trim marker is set on the burst cycle km = kv + D_afe, where D_afe is
GAIN_TARGET.afe_delay, the AFE's response time in cycles. No cycle is marked
if km > ke.

4.5 Pair phase
--------------

For 25G bursts the gain unit finds which lane pairs carry one bit. Over burst
cycles k0 to min(k0 + 31, ke) it counts sign changes between lanes i and i+1,
for i = 0..46: Ce for even i and Co for odd i. The pair phase is 0 when
Ce <= Co (bits on lanes 2j, 2j+1), else 1 (bits on lanes 2j+1, 2j+2). It is
measured for 50G bursts too and is then unused.

The phase is written into a 64-entry table at the burst's 6-bit number by
port cycle k0 + 37. The slicer reads the entry in cycle k0 + 273, one cycle
before the burst's first sample reaches it, and holds it for the burst.
Burst b + 64 writes the same entry more than 505 cycles after burst b ends.
The table stands beside the slicer in region D, which is open from the
burst's start.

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
window t-256 to t+255 (512 records). Three window-sum sets are kept, and
every set is free after a reset until it is taken in step 2. A set holds a
6-bit burst number, a first record index F, a last index E (open while the
burst runs), the sums SH, NH, SL, NL and the held levels LH, LL. In each
cycle n, in this order:

1. Each set subtracts record n-512 when F <= n-512 <= E.
2. If record n starts a burst, the next set in turn (0, 1, 2, 0, ...; set 0
   first after reset) is taken for it: burst number, F = n, E open, sums equal
   to record n, LH = LL = 0.
3. Otherwise, if record n carries the gain-trim marker, its burst's set
   restarts: F = n and the sums equal record n. LH and LL are kept.
4. Otherwise, a burst record is added to its burst's set.
5. If record n ends the burst, E = n for its set.

Step 1 is judged on the record's age from F and from E, each saturating at
512, and not on stored indices, so no wrap of the line time or of a cycle
count matters.

So a window never spans two bursts, and never mixes records from before and
after the VGA change. The three sets hold the three latest bursts, whose
numbers differ in their two low bits, and a record finds its burst's set by
its bnum side bits.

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

The restore takes the estimate of the set whose 6-bit number is the number
of the sample's burst. The number names one burst over everything in flight
(section 3.3), so a set taken by a later burst never serves the samples of
the burst it held before.

5.5 Restore
-----------

For each lane of a valid sample cycle t of burst b, with Est the estimate of
the set holding burst b:

    r = sat8(4x - Est)

r is 8-bit two's complement with two fraction bits. Cycles with valid = 0
give r = 0.

5.6 Delay line
--------------

Ten 128 x 64 SRAMs in two banks of five delay each cycle's 288 sample bits,
8 side bits and 24 spare bits (320 bits). Bank 0 takes even cycles and bank 1
odd cycles, so each entry is overwritten 256 cycles after it is written, and each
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

FFE_TAPS = K taps (2 to 4; 2 in the RTL and the built design), main tap
index m = 1 for K >= 3 and m = 0 for K = 2. Coefficients c_k are 10-bit two's complement with 8 fraction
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
The initial coefficients are loaded three cycles before the burst's first
sample reaches the products.

The initial coefficients, the LMS enable, mu and TGT come from the burst's
copy (section 3.5), and the trim from the spare bits of the marked cycle.
The LMS registers the enable, mu and TGT as the burst's first sample arrives
and keeps them until the next burst's first sample. That start also drops
the steps of the earlier burst still in the loop, so gradients of earlier
bursts are never applied. The loop holds at most three bursts, which the
bnum side bits tell apart.

6.3 Slicer
----------

For 50G bursts, lane i gives hard = 1 when y_i >= 0, and the magnitude
a = abs(y_i) is compared with the thresholds t1, t2, t3 of the burst's
SOFT_THRESH (section 3.5):
q = 3 if a >= t3, 2 if a >= t2, 1 if a >= t1, else 0. The soft value is
{hard, q[1:0]}.

For 25G bursts the slicer adds the two samples of each bit, p = y_a + y_b, in
the burst's pair phase (section 4.5): lanes (2j, 2j+1) in phase 0, and
(2j+1, 2j+2) in phase 1, where lane 47 pairs with lane 0 of the next cycle
and lane 0 with lane 47 of the previous cycle. hard = 1 when p >= 0, and
a = abs(p) is compared with 2 t1, 2 t2 and 2 t3. Both lanes of a pair give the same hard and soft value. A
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
timer opens A and B at arm, and C and D when it starts the burst, ahead of the
burst's first sample in those regions. Each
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

rst_ln_n alone: every burst in the pipeline is dropped, fec_valid is 0 from
the cycle after the second clk_ln edge at which rst_ln_n is low, queued
descriptors are discarded, and the first status word after the reset carries
the reset flag. The AXI port follows the protocol's reset rule: a transfer in
flight is lost on both sides.

rst_mac_n alone: both FIFOs are cleared on both sides, queued descriptors and
status words are discarded, and the block's clk_ln logic runs on. rst_mac_n
also discards the head unless its burst has started. A burst can still start
in the clk_ln cycle in which the pin falls and in the next one. A burst in
progress completes, but its status word is lost if it is pushed before the MAC
side is out of reset.

Either reset pin presets the reset synchronizer of each side of the MAC port,
so both sides of both FIFOs reset at once, each in its own clock. Each side's
reset flag reaches the other side through a two-flop synchronizer, where it
only holds mac_desc_ready, the descriptor pop, the status push and
mac_status_valid at 0 until both sides are out of reset. The MAC port's
cycles as a reset pin falls are given in section 4.2 of the interface
specification.

Minimum lengths: rst_ln_n 32 clk_ln cycles, rst_mac_n 8 clk_mac cycles. Both
clocks must run during a reset.

7.4.1 Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each minimum length covers the longest chain of clock edges that the reset
must complete before it is released. Both pins start the same chain at the
MAC port, since each presets the reset synchronizers of both sides. Each side
then clears its own pointers of both FIFOs, and the cleared pointers and the
side's reset flag cross into the other clock. The chain ends when the far
side's synchronizers hold them. The synchronizer flops preset asynchronously,
so the assertion itself costs no edge. A crossing is counted at three cycles
of the receiving clock, which are up to one cycle to the first capturing edge
and the two synchronizer stages. This also covers a first stage that resolves
late. One clk_mac cycle (3215.0 ps) is 3.33 clk_ln cycles (964.5 ps).

The clk_ln side's chain is the longer one, as listed in the following table.

===================================================  =========  =======  =======
Step                                                 Cycles     clk_ln   clk_mac
                                                                cycles   cycles
===================================================  =========  =======  =======
Reset flop takes the synchronizer output             1 clk_ln   1.0      0.3
clk_ln side of both FIFOs cleared                    1 clk_ln   1.0      0.3
Cleared pointers and reset flag cross into clk_mac   3 clk_mac  10.0     3.0
Total                                                           12.0     3.6
===================================================  =========  =======  =======

The clk_mac side's chain is two clk_mac cycles to its cleared pointers and a
crossing of three clk_ln cycles, 9.7 clk_ln cycles in all.

The other clk_ln logic finishes earlier. The gated control registers take the
reset one edge after their reset pipeline stage, two clk_ln cycles in all,
because each gate is held open by its region's reset stage. The clk_cfg logic needs
two clk_cfg edges, one for its reset stage and one for the registers, which is
at most four clk_ln cycles. clk_cfg keeps running through the reset, since its
phase flop has no reset.

The chain takes 12.0 clk_ln cycles (11.6 ns), which is 3.6 clk_mac cycles.
The minimum of 32 clk_ln cycles (30.9 ns) for rst_ln_n leaves 20 cycles of
margin, and the minimum of 8 clk_mac cycles (25.7 ns) for rst_mac_n leaves
4.4 cycles. On release each internal reset lasts three cycles of its own
clock longer, for the two synchronizer stages and the reset flop or pipeline
stage, and the derivation takes no credit for them. The chain crosses into
the other clock, so both clocks must run during either reset.

7.5 Modes
---------

In shift mode test_mode = 1 and scan_en = 1. A mux at the clk_ln root selects
clk_shift, the clk_mac mux takes the clk_ln tree's east end, and every clock
gate is held open by its test enable. Mode entry: stop clk_ln and clk_mac,
set test_mode, then start clk_shift. Exit is in the reverse order, followed by
rst_ln_n and rst_mac_n and a rising edge of cfg_sync, since scan leaves the
clk_cfg phase and the line time at arbitrary values.

8 Pipeline
==========

The pipeline depths and the latencies seen at the ports are fixed by the RTL
and listed in the following table, in clk_ln cycles unless the meaning says
otherwise. The model uses LAT, the VGA latency and D.

=================================  =========  ===========================================================
Figure                             Cycles     Meaning
=================================  =========  ===========================================================
LAT                                276        adc_data port cycle to fec port cycle
VGA latency                        12         window's last sample to vga_code
D                                  10         LMS loop delay
P_ING                              3          adc_data port to the ingress output
Region B                           258        ingress output to the delay line output
Region C and D                     15         delay line output to the fec ports
Gate A drain                       53         ke of the last burst to the last cycle whose closing edge
                                              gate A passes, with no burst armed or running
Gate B drain                       325        the same for gate B
Gate C drain                       405        the same for gate C
Gate D drain                       405        the same for gate D
Second word to arm                 8 to 9     clk_ln edges from the clk_mac edge that accepts a
                                              descriptor's second word to the start of the first cycle in
                                              which it can be armed, with no descriptor ahead of it
Arm to starting code               3          arm cycle to the starting code at vga_code, or 1 after
                                              the last gain result still due
ke to status push                  6          a burst's status word, pushed in the later of these
                                              two cycles
kv to status push                  3          the same word
S + W + 8 to status push           0          "no burst" word. A head retired at once is pushed 1
                                              cycle after it becomes the head, and behind a burst 1
                                              cycle after that burst's word.
Status push to mac_status_valid    3          clk_mac edges from the clk_ln edge that ends the push
                                              cycle to the edge that sets mac_status_valid (6.4 to
                                              9.6 ns). The MAC takes the word at the next edge.
k0 to BURST_COUNT                  4          burst start to the count
Sample to NODESC_COUNT             5          sample without a descriptor to the count
Status push to NOBURST_COUNT       -1         push of the "no burst" word to the count, which comes
                                              earlier still when the word waits
Status push to STATUS_DROP         2          push of a lost word to the count
Word to DESC_DROP                  7 to 8     clk_ln edges from the clk_mac edge that accepts a
                                              discarded word to the start of the first cycle with the
                                              count
kv to LAST_GAIN code and trim      2          gain result to the fields
Phase window to LAST_GAIN phase    7          min(k0 + 31, ke) to the pair phase field
=================================  =========  ===========================================================

An armed head retired without a burst keeps gates A and B open up to the
edges that end port cycles S + W + 55 and S + W + 327. Every status word is
pushed behind all older words and only when the status FIFO has room, so a
push can come later than its figure. A register figure gives the first cycle
in which the register holds the new value, and a read whose acceptance cycle
ends in that cycle or later returns it. The figures across clk_mac are those
of simulation, in which each synchronizer's first stage settles at its
capturing edge. A first stage that resolves late adds one cycle of the
receiving clock.

9 Floorplan
===========

9.1 Outline
-----------

The core is a strip with an aspect ratio of 5:1, its long axis east to west,
at a starting utilization of 54%. Its area is derived from the unit estimates
at three taps, as listed in the following table.

===================  ======  ==============  ==========
Content              Count   Area each       Area (um2)
===================  ======  ==============  ==========
Scan flops (SDFH)    12,000  0.36 um2        4,320
Other cells          38,000  0.095 um2       3,610
fakeregfile_128x64   14      8.36 x 33.6 um  3,933
Total                                        11,863
===================  ======  ==============  ==========

At 54% the core needs 21,970 um2, which is 331.4 x 66.3 um at 5:1. The core
is set at about 332 x 66.5 um (22,078 um2, 53.7% utilization). Taps, fill,
hold cells and the clock tree fit in the remaining area. Two rows of macros
would need 67.2 um and do not fit the height, so the macros stand in one row.

These figures are derived again from the first synthesis, with its flop count
and cell area, and the outline is frozen at RTL freeze.

The first synthesis at FFE_TAPS = 2 gives 100,955 cells and 17,229 um2 with
the macros, of which about 13,300 um2 is standard cells. At 54% of the free
area with the macros placed, the core is 413.10 x 82.62 um (306 rows, exactly
5:1) inside a die of 418.5 x 83.7 um. The utilization after the floorplan is
54.0%. The macro row then runs from x 46.9 to x 255.4 um and the region
boundaries scale with the core width. These are the figures of run r04.

9.1.1 Planned size
~~~~~~~~~~~~~~~~~~

The planned size is corrected to the first synthesis at FFE_TAPS = 2, the
smallest tap count that the architecture accepts: about 101,000 cells
(100,955 in run r01), against the first estimate of about 50,000. The
overrun is neither padded nor cut. Flat synthesis does not keep unit names on
logic cells, so each unit's share in the following table is taken from one
hierarchical synthesis of the same RTL and settings (166,210 cells, since
logic is not optimized across unit boundaries) and scaled to the flat count.
The shares are therefore estimates. The first estimate for each unit was made
at three taps.

=======================  ===========  ==========  ==============
Unit                     First        Share       Cells at two
                         estimate                 taps, scaled
=======================  ===========  ==========  ==============
FFE                      23,000       46.8%       47,200
Wander estimator         8,000        16.5%       16,700
LMS                      6,000        9.9%        10,000
Ingress and gain unit    4,500        7.6%        7,700
Slicer                   1,500        7.2%        7,300
Restore                  4,000        5.0%        5,000
Burst timer              600          3.6%        3,600
Other units (note)       -            3.3%        3,300
Total                    47,600       99.9%       100,800
=======================  ===========  ==========  ==============

The other units are mac_if, the delay-line control, axi_regs and the clock and
reset logic, which the first estimate did not list (its total of about 50,000
includes them). The shares are rounded, so the scaled total is short of the
100,955 cells by about 150. The FFE lane needs 13 Booth rows, a counter tree
and a carry-propagate adder for each output, and the slicer needs 49
quantizers of three comparators, which the first estimate did not count in
full.

9.2 Macro row
-------------

The macros stand in one row along the south core edge. The row starts at
10.5% of the core width (x 46.1 um), so the first macro stands at x 53.1 um
and the last ends at x 261.5 um. Each is placed R0, with its pins on its
west edge facing a channel 7 um wide that holds the pin escape, the staging
registers and the hold cells. The macro pitch is therefore 15.39 um. From
west to east the row holds the four level-record SRAMs, under the estimator,
and then the ten delay-line SRAMs with the two banks alternating, bank 0
first. Soft blockages keep general logic out of the channel mouths.

The SRAM pins are 24 nm squares at a 144 nm pitch on M4. The row stands
36 nm above the core's south edge (y 0.576 um), which puts every pin centre
on an M4 track. Flush with the edge, the pins sat 12 nm off the tracks and
the detailed router found no path into one of them.

The macros obstruct M1 to M4 only, so signal routes on M5 to M7 and the power
straps cross the row. The logic band above the row is 32.9 um high (y 33.6 to
66.5 um). The 320-bit write bus runs east from region A along this band, and
the read data converges east into region C. The long east-west buses use M4
and M6.

9.3 Regions
-----------

The regions follow the data flow from west to east. They set where each
regional clock tree is grown, and global placement holds them by the guides
of section 9.3.1. The following
table gives their first extents. The unit estimates add up to 52,300 cells,
and their cell area is scaled to the 7,930 um2 of the outline.

=======  ==========  ============================================  ==========  ==========  =======
Region   x (um)      Content                                       Area (um2)  Cell area   Density
                                                                               (um2)
=======  ==========  ============================================  ==========  ==========  =======
A        0 to 30     ingress, gain unit, clock root, full height   1,995       700         35%
B        30 to 115   estimator logic, in the band                  2,797       1,210       43%
B        30 to 245   macro row with its channels and the           7,224       380         -
                     delay-line staging registers
C        115 to 305  restore, FFE and LMS, in the band to x 245    8,267       5,000       61%
                     and full height east of it
D, east  305 to 332  slicer and output registers, and from x 310   1,796       640         36%
                     the burst timer, mac_if, axi_regs and the
                     clk_cfg gate and phase flop (ungated)
=======  ==========  ============================================  ==========  ==========  =======

Region C holds about 63% of the cells and is the densest, at about 61%. The
channels also take the SRAM hold cells (section 11.3). The density map of the
first placement sets the final boundaries.

In the placed strip of run r04 the core is 413.1 um long and the macro row runs
from x 46.9 to x 255.4 um. Scaled to that length, the regions are A from 0 to
37 um, B from 37 to 143 um in the band and over the macro row, C from 143 to
380 um and D with the east units from 380 to 413 um.

9.3.1 Region guides
~~~~~~~~~~~~~~~~~~~

Left to itself, the placer spread the flops of region A over 6 to 391 um and
those of region B over 26 to 196 um (run r07, 5th to 95th percentile), so the
trees below gates A and B spanned most of the strip. Global placement
therefore holds regions A, B and D inside rectangles. Each cell takes the
region of the flops nearest to it in the netlist, by a breadth-first search
from the flops over nets of up to 64 pins, and the flops take the region of
their clock net. The placer treats a region as a fence for all other cells
and spreads a region over the box around its parts, so each region is one
rectangle with no macro inside, as in the following table. Region C and the
delay line, whose staging flops stand beside their SRAMs along the whole row,
take the rest of the core. The guides are removed after global placement, so
that repair and clock buffers may stand anywhere.

=======  ========================  ========================================  ===========
Region   Rectangle (um)            Content                                   Cell area
                                                                             (um2)
=======  ========================  ========================================  ===========
A        x 2.7 to 46.1, full       ingress and gain unit, west of the        1,693
         height                    macro row
B        x 46.1 to 150, above the  estimator                                 2,163
         macro row (y over 35.3)
C        the rest                  restore, FFE, LMS and the delay line      8,574
D        x 368 to 415.8, full      slicer, burst timer, mac_if, axi_regs     1,788
         height                    and the clk_cfg logic
=======  ========================  ========================================  ===========

The macro row starts at 10.5% of the core width, so that region A has 43 um
of width. The figures are from the placement trial t1 on the netlist of run
r07, which placed at -7.6 ps of setup after detailed placement with no
congestion report of its own.

9.4 Pins
--------

Pins stand on the west and east edges only, since the neighbouring copies abut
on the north and south edges. Each bus is spread evenly along its edge in bit
order, with bit 0 at the south end. The layers are listed in the following
table.

=====  =====  ========================================================  ====
Edge   Layer  Ports                                                     Pins
=====  =====  ========================================================  ====
West   M4     adc_data[287:0], adc_valid                                289
West   M6     clk_ln, rst_ln_n, vga_code[5:0], vga_update, clk_shift,   28
              test_mode, scan_en, scan_in[15:0]
East   M4     fec_hard[47:0], fec_soft[143:0], fec_valid, fec_sob,      196
              fec_eob, fec_rate25
East   M6     mac_*, axi_*, cfg_sync, clk_mac, rst_mac_n,               192
              scan_out[15:0]
=====  =====  ========================================================  ====

The 289 west pins on M4 take about 0.286 um of edge each, one in every five
to six M4 tracks (pitch 0.048 um). The clk_ln pin stands at y 43.2 um, and
the root mux beside it feeds the trunk at y 50 um.

9.5 Power grid
--------------

The grid runs from the standard-cell rails on M1 and M2 to straps on M9,
which are the block's power pins. Signal routing stays on M1 to M7, and M8
and M9 carry power only. Each net has the straps in the following table
(sizes in um, spacing between the VDD and VSS strap of a pair).

=====  ==========  =====  =======  =============  ==============================
Layer  Direction   Width  Spacing  Pitch per net  Use
=====  ==========  =====  =======  =============  ==============================
M1     horizontal  0.018  \-       0.540          standard-cell rails
M2     horizontal  0.018  \-       0.540          rails over the M1 rails
M5     vertical    0.120  0.072    5.130, 15.390  straps feeding the rails, two
                                                  pairs in every SRAM channel
M5     vertical    0.120  0.072    2.160          across each SRAM, joining its
                                                  M4 supply bars
M6     horizontal  0.288  0.096    5.400          straps
M7     vertical    0.544  0.288    1.664          straps between M6 and M8
M8     horizontal  2.000  1.000    6.000          straps
M9     vertical    2.000  1.000    6.000          straps and block power pins
=====  ==========  =====  =======  =============  ==============================

M8 and M9 take the widest strap that the deck allows (2.0 um) at the
spacing that long M8 and M9 runs need (1.0 um), so each net has a third of
either layer. M7 carried 2,713 um of signal wire in run r07, against
147,000 um on M2, so its straps take 65% of the layer and are the main
path from M8 down to M6. M6 keeps the straps of run r07, since it holds
the long east-west buses.

The M5 pitch is a third of the macro pitch (15.39 um), and a second set of
straps at the macro pitch adds a pair, so every channel between SRAM halos
(4.87 um wide) holds two VDD and VSS pairs, 1.28 um either side of its
centre. In run r07 the free 5.4 um pitch left the only strap of a net at the
edge of some channels, and the clock and hold buffers there stood up to
4.3 um from it along rails of about 28 ohm/um. Both worst points of run r07 lay
in such channels, at (153.3, 7.8) um for VDD and (134.0, 24.3) um for VSS,
and the second pair takes up to 0.5% off the worst drop. The power grid
stage finds the SRAMs by their master and fails if they are not evenly
spaced.

9.5.1 Bumps and sources
~~~~~~~~~~~~~~~~~~~~~~~

The OLT chip's bumps lie on a 40 um pitch in both directions, VDD and VSS
alternating along a row and each row shifted by 40 um from the next. A
bump of one net is therefore 80 um from the next of that net along a row,
and 40 um east or west of it in the rows above and below. Each bump lands
on a redistribution pad about 20 um across, whose vias reach every M9
strap of its net beneath the pad. Sign-off feeds it as one point on each
such strap (strap centre within 10 um of the bump centre), at the bump's y.

The eight copies stack at the strip's height of 83.7 um, which is not a
multiple of 40 um, so a copy can lie at any offset to the array. With its
lowest row at y0, a copy has rows at y0 and y0 + 40 um, and a third at
y0 + 80 um when y0 is 3.7 um or less. Two rows is the worst count, with y0
between 3.7 and 40 um, and the x offset x0 of the array (the x of a VDD
bump in the lower row) repeats every 80 um.

Two effects set the worst offset. Rows near y 40 and 80 um lie farthest from
the SRAM row, which draws 102.3 mW of the 170.6 mW. In the solver, a feed
point between two M8 straps of its own net reaches one of them through a
chain of M9 nodes up to 2 um long, and a shift of 0.1 um can change which
one. That adds up to 0.8% of drop, so for each net the drop jumps between
values of y0 only 0.1 um apart. The same effect explains run r07, where each
VSS point (y 82.5 um) reached the grid through 3.6 um of 1.6 um M9 and
carried up to 53 mA, while each VDD point sat over a VDD M8 strap, which
accounts for most of the 46 mV by which VSS dropped more than VDD. The
cases of the following table were analysed on the grid of this section
with the estimate of section 9.5.2.

=============  ============  ==========  ==========
y0 (um)        x0 (um)       VDD drop    VSS drop
=============  ============  ==========  ==========
3.7            0             1.57%       1.53%
36.2 to 37.4   0             1.83-2.56%  1.99-2.03%
38.6           0             2.11%       2.01%
38.8, 38.9     0             \-          2.01%
39.0 to 39.9   0             2.07-2.12%  2.11-2.85%
39.0           10 to 50      \-          2.80-2.91%
39.0           60            2.20%       2.91%
39.0           70            \-          2.89%
=============  ============  ==========  ==========

The worst case found has rows at y 39.0 and 79.0 um, with VDD bumps at x
60 um plus multiples of 80 um in the lower row, and its 68 feed points
are sign-off's power sources. The x offset moves the drop by about 0.1%.
The limit of 3% per rail is measured from these sources, with each SRAM
counted at its view's power plus 1.8 mW, and belongs to this level. Where
a top level adds its own drop, the limit is shared between the levels.

9.5.2 Drop estimate
~~~~~~~~~~~~~~~~~~~

The grid was sized on the routed database of run r07. Its VDD and VSS
wiring was removed, the grid rebuilt by the power grid stage, and the
drop solved with OpenROAD's analyze_power_grid, sign-off's resistance of
each layer and cut, and the instance powers of sign-off's r07 power report.
On the r07 grid with the r07 sources this gives sign-off's figures exactly
(12.16% and 18.76%). The signal wires of run r07 overlap the new straps in
that database, which does not change the drop. The following table gives
the main steps, with bump rows at y 40 and 80 um and x0 of 0.

==============================================  ==========  ==========
Grid                                            VDD drop    VSS drop
==============================================  ==========  ==========
Run r07 (one bump row, r07 sources)             12.16%      18.76%
Run r07                                         5.08%       4.70%
M8 and M9 2.0 um, M7 every 2.56 um              2.67%       3.41%
M5 pitch of a third of the macro pitch          2.56%       3.24%
M7 every 1.92 um                                2.39%       3.04%
M7 every 1.664 um                               2.31%       2.96%
Second M5 pair in every channel (this grid)     2.04%       2.48%
==============================================  ==========  ==========

Sign-off's own power and ir checks, run on the same database with the
worst case of section 9.5.1 as its sources, give 2.20% on VDD and 2.90% on
VSS (170.6 mW), equal to the estimate. That leaves 0.7 mV of margin on
VSS. The SRAMs draw their typical view's power plus 1.8 mW, so these drops
are estimates, and the figure that counts comes from the flow's next run,
with its own placement and routing on this grid. Run r08, the first on this
grid, gave 2.17% on VDD and 2.72% on VSS in sign-off's ir check, worst over
the delay-line SRAMs.

10 Clock distribution plan
==========================

10.1 Structure
--------------

The clk_ln tree starts at the clk_ln pin on the west edge (y 43.2 um). The
root mux (an AO22x2 in SLVT, which selects clk_shift in shift mode) stands at
the core's west edge beside the pin. From it a balanced binary distribution
runs along y 50 um to eight tap points, one at the centre of each of eight
bands of equal width (51.6 um), at x 28.5 + 51.6 k um. The clock stage of the
flow (flow/clock_tree.tcl, settings in flow/clock_settings.tcl) builds the
distribution, the heads, the trees below them and the balance cells.

The distribution has five buffer stages, all BUFx16f SLVT. The first stands
beside the root mux, which is too weak to drive a long wire, and drives an
express route without taps to a second buffer 103 um east. That buffer
drives the express route on to the middle of the core (x 209.1 um). There a
pair of buffers splits the route, one buffer for each half, and each drives
103 um to the middle of its half. A second pair stands there, and each of
its buffers drives a branch of 52 um to the middle of a pair of bands. A
third pair stands there, and each of its buffers drives a spur of 26 um to
one tap point. Every tap point is reached over 387 um of wire and five
buffers, and each branch pair is loaded alike. The distribution's nets
carry double spacing and are routed on M4 to M7 like the other clock nets.

The third pair keeps the heads' clock pins under the 60 ps slew limit at the
typical corner. With four stages, a second-pair buffer drove the 52 um
branch and both spurs with their four to seven heads as one net; it was
routed mostly on M4 (run r16: 123 um of wire, 99 um of it on M4, 2.7 kohm),
and the heads at the far tap read up to 84.7 ps at the typical corner on
run r16's extraction of the detailed routing, the worst clock pins of that
layout. The third stage costs about 15 ps of distribution delay in the
estimate (section 10.3); how much of it the shorter routed head nets give
back is not yet measured.

The heads stand at their tap points, and they are the distribution's last
stage, with no buffer between. In each band, every regional gate with sinks
there has one head, which is the gate itself or a clone of it. A clone has
the gate's enable on ENA and test_mode on SE, so the clones of a gate count
as one regional gate. A head drives at most 1,200 sinks (section 10.2), so a
band with more sinks of one region splits them south to north into two or
three heads of equal count. Every head is an ICGx5 SLVT. The ungated sinks
of a band get a BUFx12f SLVT head of their own, whose delay matches a gate's.
clk_cfg's gate keeps its single head, since clk_cfg is generated on its
output pin, and the clk_mac mux, which takes clk_shift in shift mode, stands
beside the east tap and takes it from there.

The tree builder grows one tree below each head from SLVT buffers, with
clusters of up to 20 sinks within 25 um. The builder moves each head to the
middle of its tree, which stretches the tap's net over its band, so the
heads go back to their tap points afterwards. It also leaves some sinks on
the nets above its leaves which would see the edge 20
to 30 ps early; each moves to the nearest leaf of its own tree that drives
fewer than 24 sinks and stands within 25 um, since leaves loaded beyond
that (run r12) put clock pins over the 60 ps slew limit at the typical
corner. The SRAMs block M1 to M4, so a leaf with sinks in channels on both
sides of a macro would cross it on M6 with a via stack at each end (run
r14: 82.9 ps at the typical corner). Such a leaf keeps the sinks of one
channel, and the sinks of each other channel get a leaf of their own on the
same net, sized by their count (BUFx4 up to 6 sinks, BUFx8 up to 12, BUFx12f
up to 18). A sink north of the macros joins the nearest channel's group,
and a group whose half perimeter exceeds 40 um is halved. Each clock
pin of an SRAM (25 fF) gets a BUFx16f leaf of its own, fed from the net that
feeds the nearest leaf of its band's region B head, so the pins sit at that
tree's leaf depth and behind region B's gate.

10.2 Heads and taps
-------------------

A head drives at most 1,200 sinks, so that its tree spreads its sinks over
no more than 35 ps. The following table gives each head of run r12's clock
stage, with its tap and sinks. Every head stands within 2 um of its tap
point in x and between y 49.8 and 53.6 um. Heads are named by region, band
and part.

=====  =======  ===  =====  =====================================
Head   Region   Tap  Sinks  Instance
=====  =======  ===  =====  =====================================
A0_0   A        0    1,024  u_clock_reset.u_gate_a.u_icg
A0_1   A        0    1,024  u_clock_reset.u_gate_a.u_icg_clone_1
B0     B        0    193    u_clock_reset.u_gate_b.u_icg
C0     C        0    2      u_clock_reset.u_gate_c.u_icg
B1     B        1    1,133  u_clock_reset.u_gate_b.u_icg_clone_2
B2     B        2    716    u_clock_reset.u_gate_b.u_icg_clone_3
C2     C        2    394    u_clock_reset.u_gate_c.u_icg_clone_4
B3     B        3    185    u_clock_reset.u_gate_b.u_icg_clone_5
C3_0   C        3    836    u_clock_reset.u_gate_c.u_icg_clone_6
C3_1   C        3    837    u_clock_reset.u_gate_c.u_icg_clone_7
B4     B        4    97     u_clock_reset.u_gate_b.u_icg_clone_8
C4_0   C        4    782    u_clock_reset.u_gate_c.u_icg_clone_9
C4_1   C        4    782    u_clock_reset.u_gate_c.u_icg_clone_10
B5     B        5    49     u_clock_reset.u_gate_b.u_icg_clone_11
C5_0   C        5    848    u_clock_reset.u_gate_c.u_icg_clone_12
C5_1   C        5    848    u_clock_reset.u_gate_c.u_icg_clone_13
C5_2   C        5    849    u_clock_reset.u_gate_c.u_icg_clone_14
C6_0   C        6    1,047  u_clock_reset.u_gate_c.u_icg_clone_15
C6_1   C        6    1,048  u_clock_reset.u_gate_c.u_icg_clone_16
C7     C        7    32     u_clock_reset.u_gate_c.u_icg_clone_17
D7     D        7    577    u_clock_reset.u_gate_d.u_icg
cfg7   cfg      7    176    u_clock_reset.u_gate_cfg.u_icg
free7  ungated  7    1,168  clk_free_head_70
=====  =======  ===  =====  =====================================

The SRAM clock pins (28) hang on the trees of B1 to B5. Two region C flops
fall in band 0, and they get a head of their own (C0). All the ungated
sinks (the burst timer, the valid detector, the reset synchronizers and
stages, mac_if, the cfg_sync register and the clk_cfg phase flop) stand in
band 7, so one head serves them. The clock stage writes this table for its
own run to reports/4_2_clock_heads.txt, since the counts follow the
placement.

10.3 Budget
-----------

The budget is set at the slow corner with the 5% derate on the late
arrivals. The following table gives it against the clock stage's estimate
in run r12.

==========================================  ================  =====================
Part                                        Budget            Estimate (r12)
==========================================  ================  =====================
Root mux                                    30 ps             29.7 ps
Express route and branches to the heads     170 ps            155 to 170 ps
Head (gate, clone or ungated buffer)        25 ps             24 to 33 ps
Tree and balance cells to the latest sink   100 ps            82 to 121 ps
Latest sink (insertion)                     325 ps            330.3 ps
Tree spread, head matching, tap mismatch    35 + 10 + 10 ps   0 to 21, 12, 14 ps
Skew over every clk_ln sink                 65 ps             24.9 ps
==========================================  ================  =====================

The distribution alone reached the heads 184.6 to 193.3 ps after the edge,
a spread of 8.7 ps, and 185.1 to 199.3 ps once the stage had legalized its
cells. Tap 7 is the latest, because its spur carries four heads and the
clk_mac mux. The 35 ps of tree spread is met on every head. The latest sink
misses its budget by 5.3 ps, in head B2, whose tree's branches differ by
about 10 ps, and the heads' own delays run up to 8 ps over their budget
where a head drives the long wire to its tree from the tap point.

Run r14, on the same placement, repeated this clock stage's figures
(latest sink 330.1 ps, skew 24.8 ps) and was routed and extracted. Its own
latency report (make clock-latency) gives the taps at 195.3 to 212.2 ps,
10 to 13 ps later than the estimate, every group 11.9 to 19.6 ps over the
plan, skew 44.7 ps and the latest sink at 357.8 ps, in head B2, whose tree
spreads 37.9 ps. The routed insertion limit of 350 ps is therefore missed
by 7.8 ps, and the skew and group limits are met
(runs/r14_clean_rebuild_signoff.rst).

The third pair of split buffers (section 10.1) was tried on run r16's
placement with the clock stage alone (runs/r16_burst_state_layout.rst).
The distribution then reaches the heads 205.8 to 211.9 ps after the edge,
against 184.2 to 198.7 ps with four stages, so it misses the 170 ps budget
by up to 42 ps; the groups lie -1.9 to +12.4 ps from the plan, the skew is
44.9 ps and the latest sink 349.1 ps, against the 325 ps target (four
stages: 341.1 ps). In the placement estimate at the typical corner, the heads'
clock pins read at most 26.6 ps, or 29.5 ps with clock wires at the 22
ohm/um that run r16's extraction gave the distribution, against 74.2 and
90.4 ps with four stages (84.7 ps routed).

10.4 Wire estimate
------------------

The clock stage estimates clock wires with the values that extraction
gives. Long M6 wires of run r07 extract at 13.3 ohm/um (the platform's layer
table gives 11.9), with about 0.19 fF/um in a dense neighbourhood, and the
trees are estimated at these values. The distribution, with free tracks
beside it, is estimated at 13.3 ohm/um and 0.157 fF/um, which gave each
trunk segment of run r07 within 2 ps of its extraction. On run r11's routed
strip, the clock stage's estimate of each head's input arrival lay within
3 ps of the extracted figure in the middle of the trunk and 7 to 10 ps early
at its east end, 320 um out; the trees lay within 1 ps. The distribution's
taps lie 387 um out, so the routed latency is expected up to 10 ps later
than the estimate.

10.5 Planned latency and balance
--------------------------------

Every clk_ln sink has one planned latency, 315 ps at the clock stage's
estimate, which is what the structure gives without balance cells
(section 10.3): gated and ungated flops, the SRAM clock pins and the port
registers. clk_cfg is planned at the same figure, inside its 420 ps cap. A
head whose sinks' mean lies short of the plan by more than 12 ps gets a
BUFx2 delay cell (22, 27 or 33 ps in SLVT, LVT or RVT) between its output
and its tree. A smaller shortfall of more than 4 ps is taken up by a weaker
first buffer in its tree, one size a round.

The test_mode net reaches every gate's test enable and both root muxes.
Unbuffered, it gives the root mux a 159 ps edge in the estimate, so the
clock stage repairs it, with its case analysis lifted, before it estimates.

The following table gives each group at the clock stage of run r12, in ps.
The SRAM pins' figures rest on the SRAM's typical-only view and are
estimates.

=========  =====  =====  =====  =====  =========
Group      Sinks  Mean   Min    Max    From plan
=========  =====  =====  =====  =====  =========
A          2,048  318.6  307.5  322.4  +3.6
B          2,373  318.1  305.3  330.3  +3.1
SRAM pins  28     318.9  309.7  329.1  +3.9
C          8,305  316.9  305.4  326.2  +1.9
D          577    318.2  309.5  324.1  +3.2
clk_cfg    176    321.2  319.2  323.5  +6.2
Ungated    1,168  314.5  309.9  319.3  -0.5
=========  =====  =====  =====  =====  =========

The port registers (ADC, VGA and cfg_sync in the west, FEC in the east) all
stand at the same plan, so they sit inside the skew of the mean, within the
35 ps that the plan allows and sign-off's 48 ps.

10.6 Paths across the middle split, and shift mode
---------------------------------------------------

Flops on either side of the middle split share only the root mux and the
express route, about 107 ps of the 185 to 200 ps before the heads. A path
across the split carries the derate on the rest of the clock, about 80 ps
of distribution and 125 ps of head and tree at each end, about 20 ps of
setup or hold margin at the slow corner. The clock stage's reports give
such paths' slack, and the hold buffers by class, against run r11.

In shift mode clk_shift takes the same distribution, heads and trees, so no
group keeps an offset from the clk_shift mean, and the scan paths from
region A to region D lose no hold margin to the schedule. The stages before
routing and the ECO stages read ICG views without the when condition, so
the registers behind the gates are timed in shift mode too (run r09).

10.7 Limits
-----------

The built tree is judged by the figures in the following table, at the slow
corner with propagated clocks on the routed and extracted layout, and at
the clock stage on the estimate. The latency of a group is the mean arrival
over its sinks.

=======================================  ============  ==============  ==============
Figure                                   Plan          Clock stage     Routed limit
=======================================  ============  ==============  ==============
Latency of each group                    315 ps        within 10 ps    within 25 ps
Skew over every clk_ln sink              -             under 65 ps     under 80 ps
Insertion of clk_ln (latest sink)        -             under 325 ps    under 350 ps
Insertion of clk_cfg (latest sink)       315 ps        -               under 420 ps
Flops behind the four regional gates     -             -               at least 85%
Port registers against the clk_ln mean   -             -               within 35 ps
Gate enable setup and hold, SS TT FF     -             -               not negative
=======================================  ============  ==============  ==============

All figures come from the project's own latency report
(scripts/clock_latency.tcl, make clock-latency). Skew is the latest less
the earliest late arrival, both with the 5% derate, over the clk_ln sinks
of all groups together, the SRAM clock pins and the ungated sinks
included.

10.8 Gate enables
-----------------

Each gate's enable comes straight from a burst timer flop as a timed path,
with no retiming flop, and reaches every clone of the gate. The timer sets an
enable one cycle before the region's first needed edge (section 7.3), and
each gate is also held open while its region's reset stage is asserted. The
heads see the edge at their taps, 184 to 199 ps after it, and the enable
launches at the burst timer, an ungated flop at the plan latency (315 ps).
The lead of about 115 to 130 ps costs setup. Of the 964.5 ps period, about
590 ps remain for wire and logic after the setup uncertainty (30 ps), the
lead with the derate (about 131 ps), about 65 ps of ICG enable setup and
100 ps of clock-to-output, against 150 to 200 ps for a buffered route
across the strip. For hold, the lead adds to the
margin at every corner. Sign-off times each clone's enable against its own
clock pin, and the latency report gives each head's enable setup and hold
slack at the SS, TT and FF corners.

11 Budgets
==========

11.1 Stage budget
-----------------

A register-to-register stage at the slow corner is budgeted as in the
following table.

===================================================  ========
Item                                                 ps
===================================================  ========
clk_ln period (SDC)                                  964.5
Setup uncertainty                                    -30
SDFH setup through the scan mux, about               -33
Clock OCV on the launch and capture branches         -20
Left for clock-to-output, gates and wire             881.5
Same with the 5% derate (881.5 / 1.05)               839.5
SDFH clock-to-output, about                          -100
Left for gates and wire                              about 740
RTL limit for gates and wire a stage                 650
Left for placement and routing                       about 90
===================================================  ========

An 8 x 10 product therefore takes two stages, the tap sum a third, and a
48-input adder tree several. Paths between clk_ln and clk_cfg registers have
one clk_ln period and the same budget.

11.2 Port budgets
-----------------

Port budgets count from the mean clock arrival at the port registers, and
every port is registered next to its pin. The following table gives the time
left inside the block for the pin-to-register or register-to-pin path. For an
input it is the period less the outside budget, the setup uncertainty, 20 ps
of clock OCV and 33 ps of setup, with the 5% derate. For an output it is the
period less the outside budget, the setup uncertainty and the clock OCV, with
the 5% derate, less 100 ps of clock-to-output. Inputs are driven by
BUFx4_ASAP7_75t_R and outputs drive 10 fF.

====================  ===  =========  =======  =======  ===========
Interface             Dir  Clock      Period   Outside  Left inside
                                      (ps)     (ps)     (ps)
====================  ===  =========  =======  =======  ===========
adc_data, adc_valid   in   clk_ln     964.5    385      473
cfg_sync              in   clk_ln     964.5    385      473
vga_code, vga_update  out  clk_ln     964.5    435      357
fec_*                 out  clk_ln     964.5    385      404
mac_* inputs          in   clk_mac    3215.0   1600     1459
mac_* outputs         out  clk_mac    3215.0   1600     1390
axi_* inputs          in   clk_cfg    1929.0   1000     806
axi_* outputs         out  clk_cfg    1929.0   1000     737
scan_in, scan_en      in   clk_shift  10000    3000     6588
scan_out              out  clk_shift  10000    3000     6519
====================  ===  =========  =======  =======  ===========

Each of these paths is a port buffer and a short wire, so all of them close
with margin once the register stands next to the pin. The minimum budgets are
0 ps. An input can then change at the mean clock arrival, so its path must be
longer than the register's hold time plus 8 ps of hold uncertainty plus the
register's lateness against the mean. The input buffer and wire cover this at
most pins, and a delay cell is added where they do not.

11.3 SRAM paths
---------------

The fakeregfile_128x64 Liberty view is typical only. Its timing carries the
10% derate for a typical-only view, and every figure in this section that
rests on it is an estimate. Each clock pin of a macro hangs on a BUFx16f
leaf of its own, fed at leaf depth from its band's region B tree (planned
at 315 ps like every sink, section 10.5), like the staging registers, and
the leaf's delay is the 20 ps of skew budgeted below.

The read path starts at rclk with 218 ps of clock-to-output, 240 ps with the
derate. A staging register in the channel then leaves about 600 ps for the
wire, (964.5 - 30 - 20 - 33) / 1.05 - 240. The write path from a staging
register to the macro's inputs has about 720 ps against the 50 ps setup of the
macro, (964.5 - 30 - 20 - 50) / 1.05 - 100, which also pays for the hold
cells.

The macro inputs need 50 ps of hold at every corner, since the view has no
fast corner. The following table gives the delay to be added at each input at
the fast corner.

=========================================================  ===========
Item                                                       ps
=========================================================  ===========
Hold time at the macro pin                                 50
Hold uncertainty                                           8
Clock skew from staging register to macro pin, planned     20
Early data delay needed                                    78
SDFH clock-to-output at the fast corner, about             -45
Delay to add at each input, about                          33
=========================================================  ===========

Every write is a whole word, so wmask_in is constant and needs none. Each
macro has 80 inputs that need the delay (wdata_in, both addresses and both
enables), 1,120 in all. Room for up to five delay cells an input is allowed
for in the channels, at most 5,600 cells or about 330 um2 of HB1xp67, against
about 3,290 um2 of channel area. The cells are counted at the first placement.
