========================
Buhl-LA specification
========================

Buhl-LA predicts, for each sounded user of a Wi-Fi 7 access point, the
post-precoding SINR of every tone group and the highest MCS that one and two
spatial streams can carry, and rates each 20 MHz subchannel for puncturing.
It is a flat hard macro in ASAP7, ``buhl_la``, one instance per radio,
closed at 1.25 GHz at the SS corner (0.63 V, 100 C) from release 2.0
(1.125 GHz up to release 1.3). The ports, word
formats, registers and the outcome of colliding requests are given in the
Buhl-LA interface document; this document gives the units, arithmetic,
memories, clocking and floorplan.

1. Data flow
============

A user's sounding record enters on the west edge and its decision record
leaves on the east edge. The block works on two users at once: the front end
fills one SINR bank while the search reads the other. The steps are listed
below.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Work per user of 512 tone groups
   * - 1
     - ingest
     - 3 header beats, then 3 beats of 128 bits per tone group
   * - 2
     - effective channel
     - four complex MACs, one per entry of the 2x2 product ``H V``, one tone group every 4 cycles
   * - 3
     - SINR unit
     - log2 SINR for one stream and for each of two streams, 3 values per tone group
   * - 4
     - SINR banks
     - 3 macros of 128x64 per bank, two banks, 4 values of 16 bits per word
   * - 5
     - plane read and crossbar
     - ``W`` words per cycle from the active bank to ``L = 4W`` lanes
   * - 6
     - compression lanes
     - ``x = s - c'``, then ``exp(-2^x)`` from the 64-segment table
   * - 7
     - reduction tree and accumulators
     - ``L`` values per cycle into a 26-bit total and a per-subchannel sum
   * - 8
     - search
     - steps the MCS until the threshold is bracketed, 14 candidates at most per stream count
   * - 9
     - rating and record
     - subchannel ratings from the partial-sum macros, 256-bit decision record

The front end takes 4 cycles per tone group, 2,048 cycles and a short
pipeline delay for a full user. The search bounds throughput. A candidate
of ``n`` streams reads ``8 n S`` words, ``W`` a cycle, and consecutive
candidates are separated by the turnaround from the last plane read of one
to the first plane read of the next, at most 17 cycles. At ``L = 8`` and
``S = 16`` the worst case is 14 x 64 + 14 x 128 = 2,688 read cycles plus 28
turnarounds, at most 3,164 cycles against the 3,300 allowed. For any lane
count the worst case must stay within 21,500/L + 600 cycles per user.

2. Units and arithmetic
=======================

2.1 Ingest
----------

Ingest takes the header beats, keeps the noise power of each present
subchannel, and assembles each tone group's three beats into the 384-bit
word of the interface document (section 2.2). It checks the beat count
against ``chan_tlast`` and closes a malformed user with an error flag, as
the interface document states (section 2.3).

2.2 Effective channel
---------------------

MAC ``(r, c)`` accumulates ``H[r][k] V[k][c]`` over ``k`` = 0 to 3, one
complex product a cycle. The exact 25-bit sums are rounded half-up to 16
bits:

``Heff[r][c] = (sum + 256) >>> 9``

for the real and imaginary parts alike. No saturation is needed: the
result lies between -16,384 and 16,368.

2.3 SINR unit
-------------

With ``G = Heff^H Heff`` and ``N`` the noise power of the tone group's
subchannel (subchannel ``t >> 5`` for tone group ``t``), the unit forms the
exact integers

- ``g11 = |Heff[0][0]|^2 + |Heff[1][0]|^2`` and ``g22`` likewise for column 1,
- ``g12 = conj(Heff[0][0]) Heff[0][1] + conj(Heff[1][0]) Heff[1][1]``,
- ``D = g11 g22 - |g12|^2``, which is never negative.

It then writes three signed 16-bit log2 values with 8 fraction bits:

- ``s0 = Lg(g11) - Lg(N)``, the one-stream SINR with the first precoder column,
- ``s1 = Lg(N g11 + D) - Lg(N) - Lg(N + g22)``, the MMSE SINR of stream 1,
- ``s2 = Lg(N g22 + D) - Lg(N) - Lg(N + g11)``, that of stream 2.

The arguments stay below 2^61 and the results within 16 bits, so no
saturation is needed. The datapath is shared four ways at one tone group
every 4 cycles.

``Lg(v)`` is the truncating log2 of an unsigned integer, with 8 fraction
bits. For ``v`` of 0 or 1 it is 0. Otherwise, with ``p`` the position of the
leading one and ``f`` the 8 bits that follow it (zero-filled when ``p`` is
below 8),

``Lg(v) = 256 p + f + C[f >> 4]``

where ``C`` is the 16-entry correction table of section 3.2. The table is
``floor(256 (log2(1 + u) - u))`` at the centre ``u = (j + 0.5)/16`` of each
sixteenth.

2.4 SINR banks
--------------

Each bank holds one user in three 128x64 macros. A word holds the values of
4 consecutive tone groups of one kind, tone group ``4w + q`` in bits
``[16q+15:16q]`` of word ``w``. Kind 0 is ``s0``, kinds 1 and 2 are ``s1`` and
``s2``. A user with ``S`` subchannels has ``8 S`` words of each kind. Word
``w`` of kind 0 has the index ``g = w``, word ``w`` of kind 1 has ``g = 128 +
w`` and of kind 2 ``g = 128 + 8 S + w``, so the two-stream words form one
run. Index ``g`` is stored in macro ``g mod 3`` at address ``g div 3``, and any
three consecutive indices lie in different macros.

The front end writes the three words of a 4-tone-group step on three
different cycles of the 16 that the step takes. A bank is free once the
search has made its last read of it.

2.5 Plane read, crossbar and lanes
----------------------------------

A one-stream candidate reads ``g`` = 0 to ``8 S - 1``, and a two-stream
candidate ``g`` = 128 to ``128 + 16 S - 1``, ``W`` consecutive words each
cycle. The crossbar routes value ``q`` of the ``i``-th word of a cycle to lane
``4 i + q``. Read data is registered by flops at the macro pins.

Each lane subtracts the candidate's broadcast value ``c'`` and saturates the
difference to the table's range:

``x = min(max(s - c', -3072), 1023)``

It then evaluates ``E(x) = 65535 exp(-2^x)`` from the 64 segments of section
3.1, with ``seg = (x + 3072) >> 6`` and ``frac = (x + 3072) & 63``:

``y = BASE[seg] - ((SLOPE[seg] frac) >> 6)``

which is an unsigned 16-bit value. ``c'`` is the candidate's calibration
factor minus the user's offset, saturated to 16 bits signed.

2.6 Reduction tree and accumulators
-----------------------------------

The tree sums the ``L`` lane values of each cycle. The candidate total is a
single-cycle 26-bit add. A subchannel sum closes every 8 words of one kind
(32 values) and is written to the partial-sum macro. At ``W = 3`` a cycle can
hold words of two subchannels, and the tree then splits its sum in two.
Words past the end of a run in a candidate's last cycle contribute
nothing.

2.7 Search
----------

For stream count ``n`` the search starts from the user's start MCS
(limited to 13) and evaluates candidate ``m``: it streams the run, compares
the total with ``THR(n, m) >> (4 - scode)`` and passes when the total is at
most that value. The search ends with result ``m`` after a pass at MCS 13,
after a pass that follows a fail of ``m + 1``, and after a fail of ``m + 1``
that follows a pass of ``m``. It ends with no result after a fail at MCS 0.
Otherwise it steps up after a pass and down after a fail. The one-stream
search runs first, then the two-stream search, each evaluating at most 14
candidates.

The record's stream count is the one with the higher rate, ``n RATE[m]``
from the table of section 3.3, and one stream on a tie. A stream count
that found no MCS has rate 0. When neither passes, ``mcs_valid`` is low.

When both searches have ended, the user's start MCS fields are written back
as the two results, 0 for none, keeping the offset as it stands then.

2.8 Partial sums and rating
---------------------------

Two 64x64 two-port macros hold the subchannel sums, one per stream count,
at address {user buffer, candidate parity, subchannel}, so the last two
candidates of two users are kept. In the two-stream macro the kind-1 sum of
a subchannel is written to bits [31:0] of its word and the kind-2 sum to
bits [63:32], each under the write mask, and the rating adds them.

When a user's searches end, ``THR(n, m)`` and ``THR(n, m + 1)`` of the chosen
stream count and MCS are latched for the rating, and the rating of that user
then runs while the next user is searched. Subchannel ``i < S`` is rated
against the subchannel threshold ``THR >> 4``:

- 2 if ``m < 13`` and the sum of candidate ``m + 1`` is at most ``THR(n, m + 1) >> 4``,
- otherwise 1 if the sum of candidate ``m`` is at most ``THR(n, m) >> 4``,
- otherwise 0.

For a two-stream choice the sum is the kind-1 and kind-2 sums added. When
neither stream count passed, the rating uses ``n = 1`` and ``m = 0``, whose
candidate was the last one-stream candidate, and gives 0 or 1 only.

The level of subchannel ``i`` is its candidate-``m`` sum shifted right by 15
for one stream and by 16 for two, 6 bits.

2.9 Decision record
-------------------

The record (interface document, section 3) is assembled by the rating and
queued for ``dec_tdata``. The queue holds two records. From release 2.1
bit [121], ``table_new``, comes from a flag that the commit's copy sets
and a searched user's hand-off takes (section 6.6).

2.10 Offsets and feedback
-------------------------

The 64x21 macro holds each user's offset word: the offset in bits [12:0]
(signed, log2 units with 8 fraction bits), the one-stream start MCS in
[16:13] and the two-stream start MCS in [20:17]. Reports, the search's read
at user start and the start-MCS write-back share the single port through
one read-modify-write pipeline with same-address forwarding. The search
reads before the write-back, and a report can be taken between them. After
a core reset a 64-cycle walk writes zero to every address before
``fb_ready`` or ``chan_tready`` rise. An ACK, a NACK and op 2 limit the
offset to -2048 and 2047 (8 log2 units either way). Up to release 1.2 the
limits were -4096 and 4095 and op 2 was unlimited; release 1.3 changed them
by a metal-only ECO (section 6.5).

2.11 Register ring, commit and active table
-------------------------------------------

The ring station and the staged table are in the ring domain; the active
table is in the core domain. A commit copies the staged table in one core
cycle through a four-phase request and acknowledge handshake, at a boundary
between users. The core copies only while its synchronized request is high
and its acknowledge is low, and the search holds at the boundary while such
a request waits, so every candidate of a user and its rating use one table.
The rules for resets during a commit are in the interface document
(section 5.4).

3. Fixed tables
===============

3.1 Exponential table
---------------------

The 64 segments of ``E(x) = 65535 exp(-2^x)`` cover ``x`` from -12 to 4 in
steps of 0.25. ``BASE[i]`` is ``floor(E(-12 + i/4))`` and ``SLOPE[i]`` is
``BASE[i] - BASE[i + 1]``, with ``BASE[64] = 0``. The table is listed below.

   =====  =======  =====  =====  =====  =======  =====  =====
   Seg    x start  Base   Slope  Seg    x start  Base   Slope
   =====  =======  =====  =====  =====  =======  =====  =====
   0      -12.00   65519  4      32     -4.00    61564  724
   1      -11.75   65515  3      33     -3.75    60840  849
   2      -11.50   65512  4      34     -3.50    59991  995
   3      -11.25   65508  5      35     -3.25    58996  1162
   4      -11.00   65503  7      36     -3.00    57834  1352
   5      -10.75   65496  7      37     -2.75    56482  1566
   6      -10.50   65489  8      38     -2.50    54916  1807
   7      -10.25   65481  10     39     -2.25    53109  2071
   8      -10.00   65471  13     40     -2.00    51038  2358
   9      -9.75    65458  14     41     -1.75    48680  2663
   10     -9.50    65444  17     42     -1.50    46017  2977
   11     -9.25    65427  20     43     -1.25    43040  3292
   12     -9.00    65407  25     44     -1.00    39748  3588
   13     -8.75    65382  28     45     -0.75    36160  3847
   14     -8.50    65354  34     46     -0.50    32313  4047
   15     -8.25    65320  41     47     -0.25    28266  4158
   16     -8.00    65279  48     48     0.00     24108  4156
   17     -7.75    65231  58     49     0.25     19952  4020
   18     -7.50    65173  68     50     0.50     15932  3740
   19     -7.25    65105  80     51     0.75     12192  3323
   20     -7.00    65025  97     52     1.00     8869   2795
   21     -6.75    64928  114    53     1.25     6074   2201
   22     -6.50    64814  135    54     1.50     3873   1605
   23     -6.25    64679  161    55     1.75     2268   1068
   24     -6.00    64518  190    56     2.00     1200   637
   25     -5.75    64328  226    57     2.25     563    335
   26     -5.50    64102  267    58     2.50     228    150
   27     -5.25    63835  317    59     2.75     78     57
   28     -5.00    63518  374    60     3.00     21     17
   29     -4.75    63144  443    61     3.25     4      4
   30     -4.50    62701  522    62     3.50     0      0
   31     -4.25    62179  615    63     3.75     0      0
   =====  =======  =====  =====  =====  =======  =====  =====

3.2 Log2 correction
-------------------

The correction ``C[j]`` for ``j`` = 0 to 15 is listed below.

   ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
   0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
   ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
   3    9    13   17   19   21   21   21   21   20   18   16   13   9    6    2
   ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

3.3 Rate table
--------------

``RATE[m]`` is the data rate of MCS ``m`` per stream and subcarrier, in
twelfths of a bit, as listed below.

   ===  ==============  ========
   MCS  Modulation      RATE
   ===  ==============  ========
   0    BPSK 1/2        6
   1    QPSK 1/2        12
   2    QPSK 3/4        18
   3    16-QAM 1/2      24
   4    16-QAM 3/4      36
   5    64-QAM 2/3      48
   6    64-QAM 3/4      54
   7    64-QAM 5/6      60
   8    256-QAM 3/4     72
   9    256-QAM 5/6     80
   10   1024-QAM 3/4    90
   11   1024-QAM 5/6    100
   12   4096-QAM 3/4    108
   13   4096-QAM 5/6    120
   ===  ==============  ========

4. Memories
===========

Nine macros are placed, all from the platform, each behind a wrapper and
simulated by a behavioural model of the project's own, because the platform
ships stubs or models with other ports. They are listed below.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - 6
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - SINR banks, 3 per bank
   * - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - partial sums, one per stream count
   * - 1
     - ``fakeram7_64x21``
     - 5.51 x 11.20
     - offset words

The single-port macros read and write at the rising edge when ``ce_in`` is
high; read data appears after the edge and holds until the next enabled
edge, and a write returns the old word. The two-port macro writes the bits
that ``wmask_in`` selects. The design never reads and writes one address
of a macro in the same cycle. The Liberty views are typical-only, so their
arcs carry a 10% derate, and figures that rest on them are estimates.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks in each mode are listed below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 800 ps (1.25 GHz)
     - 10 ns
   * - ring
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 26.67 ps on ``clk`` (3.3% of its period) and 300 ps
on ``ring_clk`` (3%), and hold uncertainty 8 ps. The crossings are the commit request and acknowledge, the
staged table (qualified by the synchronized commit request), the core status
read back over the ring (table valid and core reset), and the two resets.
Each is bounded by ``set_max_delay`` of 0.8 ns with ``set_false_path
-hold``.

5.2 Resets
----------

``rst_n`` and ``ring_rst_n`` each preset the first stage of a two-stage
synchronizer in their domain, and the second stage, which has no preset,
asserts the reset on the first clock edge after the pin falls and releases
it on the second edge after the pin rises. The reset, the port masks and
the gate enables that follow it therefore change only on clock edges, and
the domain's registers clear on the edge after the reset rises. Every other
flop resets synchronously, because ASAP7's scan flops have no asynchronous
reset, or has no reset where it holds only data. The minimum lengths
(interface document, section 6) cover the synchronizer (2 cycles), the
clock-gate latch (1 cycle) and the longest reset pipeline, with margin.

Where both resets are low, the core reset must also outlast the ring side's
entry into reset. The commit request clears on the second ``ring_clk``
edge after ``ring_rst_n`` falls, or on the third where the pin falls inside
the first edge's setup window, and a core that left its reset before then
would copy the staged table on a request left from the start state
(``runs/eco_reset_edge.rst``). ``rst_n`` is therefore held until
``ring_rst_n`` has been low for 4 ``ring_clk`` cycles, one more than the
worst entry, with the core's release of two edges on top.

5.3 Clock gating
----------------

The core tree gates whole branches near its root. The branches are listed
below, with what keeps each one running.

.. list-table::
   :header-rows: 1

   * - Branch
     - Contents
     - Enable
   * - front end
     - ingest, MACs, SINR unit, bank writes
     - a beat waiting in the input register, or a user in progress
   * - search
     - plane read, crossbar, lanes, tree, accumulators, search control
     - a full bank waiting, or a search in progress
   * - rating
     - rating, record assembly, record queue
     - a rating in progress, or a record queued
   * - feedback
     - report buffer, offset pipeline, clearing walk
     - a report waiting, an access in flight, or the walk
   * - active table
     - the active copy of the staged table
     - the commit copy

Only the port handshakes, the gate enables, the commit synchronizers and the
reset synchronizers stay on. Synthesis infers finer gates from register
enables. In the search branch these include the following, which hold
registers that nothing reads at the time:

- each lane and tree stage loads only while it takes a valid word, and holds
  while empty (the valid line of the plane read, delayed to the stage);
- each lane's copy of the candidate calibration loads only in the cycle after
  a candidate launch, the only time that the calibration changes;
- the threshold table turns through its three slots during set-up and for
  four cycles after each launch. One turn takes three cycles and its stages
  drain by themselves, so the values for the next candidate stand six cycles
  after a launch. The next launch follows a whole plane read and the
  turnaround, at least seven cycles later, which ``make clock_watch``
  checks on the workload run.

Each macro clock has a gate of its own, enabled by the macro's chip
enable. Every gate is forced open while its domain's synchronized reset is
asserted, so that synchronous resets reach every flop, and every gate's test
enable is ``scan_en``.

5.4 Modes and scan
------------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz,
``scan_en`` is high, and every port is held to 5 ns of the 10 ns period.
Full scan uses 8 chains between ``scan_in[7:0]`` and ``scan_out[7:0]``. A chain
holds flops of one clock domain only and never ends on a synchronizer's
first stage. Flops are swapped for scan flops after the floorplan and
stitched by location after a first global placement.

5.5 Timing plan at 800 ps
-------------------------

Release 2.0 runs the core clock at 800 ps (1.25 GHz) at SS (0.63 V, 100 C)
with 5% OCV, 26.67 ps of setup uncertainty and 8 ps of hold uncertainty.
The outline, pins, ports, function and pipeline are those of release 1.3,
with the offset range of 1.3 in the base layers.

A register-to-register stage has the period less the uncertainty, the scan
flop's setup time (about 43 ps for SDFH at SS) and its clock-to-output
(80 to 100 ps at SS, by load), which leaves about 630 ps of logic and wire
with ideal clocks, and about 600 ps once the 5% OCV derate is taken on the
data path. Skew between launch and capture comes on top: on the worst
paths of release 1.3 it took 10 to 22 ps. The budget and the placed slack of each unit's
longest stage are listed below. The slacks are those of the netlist
synthesized for 800 ps, placed and repaired, timed at SS with scan flops,
clock gates, OCV and uncertainty in and with ideal clocks (speed-grade run
record, section 1).

.. list-table::
   :header-rows: 1

   * - Unit
     - Longest stage
     - Logic
     - Slack at placement (ps)
   * - lanes
     - ``frac_s2`` to ``step_s3``
     - 13x6 multiply and shift
     - -7.8
   * - SINR unit
     - multiplier's first stage, ``part_low``
     - 17x9 multiply
     - -0.4
   * - channel MACs
     - operands to ``product_*``
     - 12x10 multiply
     - +0.8
   * - tree
     - ``word_sum`` to ``sum_high``
     - three-input 18-bit add, split in two
     - +23.9
   * - rating
     - ``pass2`` to ``allow_next``
     - compare and select
     - +33.6
   * - offsets
     - ``modify_user`` to ``port_wdata``
     - forwarding, 14-bit add, limit
     - +36.0
   * - search
     - ``offset`` to the table's ``cal_s2``
     - 18-bit subtract and clamp
     - +56.3
   * - ingest
     - ``group_index`` to ``group_noise``
     - 16:1 select
     - +64.9
   * - clock gates
     - ``thr_compare`` to the search gate's enable
     - 26-bit compare, registered enable
     - +123.8
   * - ports
     - reset synchronizer to ``chan_tready``
     - within the 360 ps budget
     - +31.0

Five endpoints fail at placement, by 7.8 ps at most, and 81 lie below
20 ps (SINR unit 49, lanes 16, channel MACs 16). Every one of them is logic
depth inside a single stage, and none is wire across the bank channel, a
macro pin or a clock-gate enable. Timing repair after the clock tree met
800 ps on this netlist by sizing and Vt swaps (flow estimate +24 ps after
the tree, +17.9 ps after routing). No stage is therefore added.

The pipeline and its latencies are those of release 1.3, as listed below.
The turnaround of the search loop counts the edges from the last plane read
of one candidate to the first plane read of the next.

.. list-table::
   :header-rows: 1

   * - Part
     - Stages (cycles)
     - Note
   * - macro read
     - 1
     - in the search loop
   * - pin registers
     - 1
     - in the search loop
   * - crossbar
     - 1
     - in the search loop
   * - lanes
     - 4
     - subtract, table, multiply, interpolate; in the search loop
   * - tree
     - 2
     - in the search loop
   * - accumulator
     - 1
     - 26-bit single-cycle add; in the search loop
   * - decision
     - 1
     - compare with the threshold, step, launch; in the search loop
   * - issue
     - 1
     - the plane read's address and enable registers; in the search loop
   * - search turnaround
     - 12
     - limit 17
   * - channel MAC
     - 2
     - outside the loop
   * - SINR multiplier
     - 2
     - outside the loop
   * - front end, last beat to last bank write
     - 28
     - outside the loop; a full bank is handed over 31 cycles after the beat

A user takes the read cycles of its candidates, 11 cycles between
consecutive candidates and 16 more between users, 2,130 cycles at 12
lanes in the worst case (limit 2,392). A stage added inside the loop costs
one cycle per candidate and 28 per user (2,158, turnaround 13). The delays
of the search's valid line to the tree and the accumulator, and the load
enables of the lanes or the tree, move with it. A stage added in a channel
MAC lengthens the front end by one cycle, and one in a SINR multiplier by
two, because the SINR unit's multiplies are in series. The bank is handed
over a fixed 28 cycles after a user's last tone group, one cycle after its
last bank write today, so that delay must grow by the same count to keep
the last write ahead of the full flag. No port changes.

Had repair not met the lanes' stage, the first fix would have kept the
latency: the lane's product leaves stage 3 as two carry-save rows and
stage 4 adds them into the interpolation, which equivalence can prove. A
new stage would have been the second fix, for the MACs and SINR
multipliers before the loop. A new data flop would have no reset, a new
valid bit a synchronous reset, and both would join the scan chains, which
are stitched by location after placement.

Synthesis picks among RVT, LVT and SLVT cells by their delay, area and
power on the workload's activity, and repair swaps further cells to a faster
flavour only on the paths that need it. At placement the netlist for 800 ps
is 70.9% RVT, 22.8% LVT and 6.3% SLVT (at 889 ps 79.8%, 16.3% and 3.9%).
The plan holds SLVT within 35% of the cells. The share by unit and the
leakage at TT and SS are given in the speed-grade run record.

Each gate's enable is computed in one cycle from registers. Its gating
check is timed with the propagated clock after the tree, where the gate's
own earlier clock counts against the enable. At placement, with ideal
clocks, the search branch's enable (from the threshold compare through the
search state) is the tightest at +123.8 ps. A failing enable would be
registered a cycle earlier, never removed.

Hold at FF does not depend on the period, but the faster flavours shorten
the minimum delays. The flow keeps the hold margins of release 1.3 (8 ps
at the flops, 22 to 26 ps more at the macro pins), and the hold buffers are
counted against 1.3's.

The port budgets stay in ps and are counted from the mean clock arrival at
the port registers, so the part inside the block shrinks by 89 ps from 1.3
(channel 440, decision 350, feedback 400 ps of the 800 ps). Each data port
has one register stage at the pin. ``chan_tready`` and ``fb_ready`` also
take the synchronized reset through a few gates, inside the same budget.
The scan ports in ``func`` keep the specification's 445 ps, more than half
of the new period. The crossings are bounded at 800 ps. The setup
uncertainty stays 26.67 ps, 3.3% of the period, above the 3% that the
specification asks.

Power at 1.25 GHz is 15.6 mW of fixed macro figures and 29.8 mW x 1.111 =
33.1 mW for the same energy per user, 48.7 mW, against a budget of 52.0 mW
(15.6 + 1.10 x 33.1). The static drop scales with it, from 0.91% to about
1.0% per rail against the 2% limit.

The plan held. With the ports at 1.3's places the release layout was
signed off at 800 ps with +27.6 ps of setup (the record queue's gate enable
from ``dec_tready``; +34.1 ps between registers, in a lane's multiply),
+8.9 ps of hold, 49.07 mW, 0.96% of drop, 8.36% SLVT and 4,290 hold
buffers (1.3: 4,615). The speed-grade run record gives the figures by
class and unit.

6. Floorplan and power grid
===========================

6.1 Outline
-----------

The block is a rectangle 1.25 times as wide as it is tall, sized for a
starting utilization of 46%. The plan's estimate, 50,000 cells (about
6,600 um2 with scan flops) and 2,697 um2 of macros, gave a core of about
20,200 um2, 159 x 127 um. The outline was fixed at RTL freeze and no longer
follows the netlist. At the floorplan of the frozen netlist, the cells with
their scan twins, the taps and the macros take 10,207 um2. The core of whole
sites (0.054 um) and rows (0.270 um) inside a 1.25:1 die with a 2.16 um
margin that comes nearest 46% for that area has 3,095 sites and 492 rows:

- core height 492 x 0.270 = 132.840 um, die height 132.840 + 2 x 2.16 = 137.160 um
- die width 1.25 x 137.160 = 171.450 um, core width 171.450 - 2 x 2.16 = 167.130 um = 3,095 sites
- utilization 10,207 / (167.130 x 132.840) = 45.97%

The resulting outline is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 171.450 x 137.160 um (23,516 um2), 1.25:1
   * - core
     - 167.130 x 132.840 um (22,202 um2), 3,095 sites by 492 rows
   * - utilization at the floorplan
     - 45.97% (cells, taps and macros over the core)
   * - macros
     - 2,697 um2

6.2 Regions
-----------

The regions follow the data flow from west to east, as listed below.

.. list-table::
   :header-rows: 1

   * - Region (x from west)
     - Contents
   * - 0 to 48 um
     - ingest by the west pins, MACs, SINR unit
   * - 48 to 103 um
     - SINR banks as two facing columns of three macros: bank 0 mirrored (pins east) at the west, bank 1 unmirrored (pins west) at the east, each column centred on the core's height. The 15.12 um channel between them holds the plane read flops, with the pin-side halos (1.50 um) and hold-buffer room (2.16 um) of both columns. The crossbar registers sit at its south mouth towards the lanes
   * - 103 to 140 um
     - lanes in two columns either side of the tree, broadcast registers for ``c'`` beside them, accumulators and search control at the tree's root
   * - 140 to 167 um
     - partial-sum macros at the tree's east side, rating and record, offset macro by the feedback pins, record queue by the east pins
   * - north strip
     - ring station and staged table under the ring pins, active table between them and the lanes

Every signal pin of the macros is on one vertical edge (M4), so they are
placed unrotated or mirrored about the vertical axis, never turned, and keep
halos for pin escape and the hold buffers that their 50 ps hold time needs.
The macros block M1 to M4 only, so M5 to M7 route over them.

6.3 Power grid
--------------

Signals route on M1 to M7. Power uses M1 rails, M5 and M6 straps that also
cross the macros' M4 supply pins, M7 connection straps, and an M8/M9 mesh
whose straps are the block's supply pins. Static IR drop is at most 2% per
rail, with the macros counted at 2.0 mW (128x64), 1.5 mW (64x64) and
0.6 mW (64x21).

6.4 Spare cells
---------------

From release 1.2 the base layers carry spare cells, so that a late
functional change can be made in metal only. They are placed in clusters,
each with one tie-low cell that holds every spare input, and every logic
spare has its output open. A cluster contains the cells listed below.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use in a late change
   * - INVx1, BUFx2
     - 2, 1
     - polarity, fanout and long nets
   * - NAND2x1, NOR2x1, NAND3x1, NOR3x1
     - 1 each
     - decodes and conditions
   * - AO21x1, AO22x1
     - 3, 2
     - one bit of a field that is forced, masked or selected (an AO22 with
       both B inputs joined serves as an AO21)
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - the same in the other polarity
   * - XOR2x1, XNOR2x1
     - 1 each
     - compares, parity and inverted status bits
   * - SDFHx1 (scan flop)
     - 1
     - a new state or pipeline bit
   * - TIELOx1
     - 1
     - holds the inputs of the cluster

A change across one field of 13 to 16 bits typically needs one AO21-class
gate a bit and a few shared decode gates, about 20 cells. The clusters are
placed on a lattice over each unit's region, which is found after global
placement from the unit's placed registers. Control units, where late
changes are most likely, get a 14 um lattice and at least four clusters,
that is at least 12 AO21, 8 AO22 and 16 inverting AO-class gates. These
units are the offsets and feedback, the search control, the rating and
record queue, the ring station and tables, and the active table and
commit. The datapath units get a 26 um lattice, for small repairs only.
No cluster is placed within 4 um of a macro, in the bank channel (its read
flops and hold buffers fill it) or within 3 um of the core's edge. The
crossbar's registers sit at both mouths of the channel, so the crossbar
gets one cluster just outside each mouth instead of a lattice. A register
in the middle of the channel is still about 30 um across a bank column or
50 um along the channel from a spare (about 150 ps at SS). A change
that needs state in every lane (12
flops) is beyond the spares of the lanes and is not planned as a
metal-only change. The control units' logic spares are SLVT, because a late
change there adds logic to a register path that met timing without it; the
datapath's are LVT, and the flops, gates and tie cells RVT or LVT.

The spare flops of a unit share one clock gate whose enable is the unit's
synchronized reset. The flops are therefore clocked for timing and load
their tied-low D during reset, and draw no clock power in operation. A
tie-low enable would make timing see them unclocked, because the constant
passes through the gate. The flops and gates are left to the clock tree
builder, which buffers below each gate to the clock-pin slew limit. The
spare flops and gates hold SE low and are on no scan chain. The ring-domain
units take ring_clk and the ring reset. Each tie-low cell holds about 50
inputs of its cluster; neither the Liberty views nor the constraints limit
fanout, and the tie nets meet the capacitance and slew limits. The counts of
release 2.0 are listed below, with release 1.2's in parentheses where they
differ. The lattices follow each unit's placed registers, so the clusters
of a unit move with a new placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clusters
     - 42 (offsets 4, search 5, rating 5, ring 5, tables 7, front end 4,
       SINR unit 6, crossbar 2, lanes 3, tree 1; 1.2: search 6, rating 4,
       ring 6, tables 5, front end 6, SINR unit 5)
   * - spare cells
     - 853: 42 clusters of 20, 10 clock gates and 3 enable inverters (the
       other 7 were merged by repair with the design's own inverter of the
       reset), 1.6% of the 52,672 placed cells (macros included, fill and
       taps left out); 1.2: 852 with 2 inverters
   * - area
     - 106.7 um2, 0.48% of the core
   * - cost
     - 6.3 uW of leakage at TT, the clock pins of 10 spare clock gates, and
       0.6 points of utilization at the final layout (measured on 1.2, from
       49.5% to 50.1%; 2.0 ends at 50.1%)

The utilization at the floorplan (section 6.1) is taken before the spares
are placed. The spares by unit and type, with their area and leakage, are
listed in the spare-cell run record.

6.5 Metal-only changes
----------------------

A metal-only change (ECO) is made on the final database of a released base
and never rebuilds the base. Its RTL and testbench changes are patches that
make applies to a copy of the sources, which is synthesized to give the
netlist that the change must equal. The patch itself is a script that
reconnects free spares, picked by query nearest to the cells that they
join, between registers and nets that the base already has. It adds, moves,
resizes or removes no cell. The changed nets lose their wiring and are
routed in a scratch session in which every other net is held as fixed
wiring, and their new wiring is spliced into the base's DEF, so no other
net, clock trunk, M8 or M9 moves. The result is checked by the sign-off
configuration of the change, whose frozen check holds the base layers,
pins, outline, ports and clock tree, and by a comparison of its DEF and GDS
with the base's, net by net and layer by layer. A later build of the base
is compared with the digest recorded at its release before a change is
applied.

A change that uses a spare flop must also move the enable of its unit's
spare clock gate from the reset alone to the reset or the unit's branch
enable (an AO21 with both A inputs joined), and put the register's own
enable into D as a hold multiplexer. The unit's other spare flops are then
clocked too and keep loading zero. A flop that must be reset takes the
synchronized reset into D, and the reset four-state simulation is run on
the changed netlist. Such a change rewires a cell of the clock tree, so its
frozen check holds the base layers but not the clock tree. A free spare
flop is on no scan chain, and a used one joins one. Restitching it moves its SE to ``scan_en``, its
SI to the QN of a chain flop of the same domain, that flop's successor to
its QN, and the spare gate's SE to ``scan_en``, and updates the chain list.
A change never rewires the net of a macro input, whose hold buffers would be
bypassed (the pins need 50 ps of hold); it changes the D of the flop ahead
of the pin instead.

6.6 Record field table_new (release 2.1)
----------------------------------------

Release 2.1 adds bit [121] of the decision record, ``table_new`` (interface
document, section 3.2), by a metal-only change of release 2.0's base. The
bit is 1 in the record of the first searched user whose candidates and
rating use the active table of a commit's copy, and 0 in every other record.

**Where the state lives.** A copy happens only while the search waits at
the boundary between users (section 2.11), and a user's hand-off to the
rating happens before the search returns to the boundary, so no copy
falls between a user's start and its hand-off. The first searched user to
leave the boundary after a copy is therefore the first searched user to be
handed off after it. The change keeps one flag and reads it at the
hand-off:

- ``flag`` (core domain): set by the copy, cleared by the hand-off of a
  searched user (not by an error user's), cleared by the core reset. Two
  copies before the next searched hand-off leave one flag, so one record.
- ``bit`` (core domain, in the rating): loaded at every hand-off with the
  flag of a searched user, or 0 for an error user, like every other record
  field. It is record bit [121] from then until the next hand-off, which
  covers the push to the queue (the rating takes no new user before the
  push). It has no reset, like the other record fields.
- The queue's two entries of bit [121] are in the base: synthesis kept
  ``dec_tdata[121]`` and ``held_data[121]`` as flops of the queue, loading
  on the queue's own clock gates like bits [120:0]; only their D pins
  change. ``held_data[121]`` takes the bit instead of its tie cell, and
  ``dec_tdata[121]`` takes the bit through the same select as bit [120]
  (an AO22 of the held value under the queue's held select and the record
  bit under its record select) instead of the NOR2 that the constant gave.

So two spare flops carry new state; the record of user N takes its bit at
N's hand-off, and N+1's start cannot reach it (the search holds no bit of
its own, since no copy falls while it searches).

The plan rests on three cycle rules of the search and the commit. The
search leaves its last state for the boundary only once its hand-off has
been taken (the rating may still hold the previous record under
backpressure, and the search then waits with the hand-off pending, not at
the boundary). The copy needs the boundary flag and a request without its
acknowledge, while a user's start needs the boundary flag and no such
request, so the two never fall in one cycle, and the first table read of
the user that starts in the cycle after a copy sees the new table. The
request's synchronizer is reset with the core, so a copy can fall only in
the first cycle of a core reset, before the synchronizer has cleared. The
flag's reset and the table-valid reset win in that cycle, so no record
carries its 1, and the commit completes again after the reset (interface
document, section 5.4).
``make copy_watch`` asserts all three on every bench run of the patched
RTL: at each copy the search is at the boundary, no hand-off is pending and
no searched user is between its start and its hand-off, and no copy falls
in a later reset cycle, in which the flag is clear.

**Spares.** Both flops and their logic come from the rating unit's
clusters (5 clusters, one SDFHx1 each), picked by query as the nearest free
spare of the type to the cells that each joins. The nets named are those of
release 2.0's final netlist; the patch finds each by the registers and gates
that define it and stops if one does not match.

.. list-table::
   :header-rows: 1

   * - Cell (spare type)
     - Function
     - Inputs (base nets)
     - Spare used (release 2.1)
   * - gate enable (AO21, A inputs joined)
     - ``E = ena_rating | ena_table``
     - the rating branch gate's enable (``rating_wake | rst``) and the table
       branch gate's (``copy | rst``)
     - ``spare_rating_3_ao21_2``
   * - ``keep`` (AOI21)
     - ``flag & ~(hand-off & ~hand_error)``
     - hand-off (``hand_valid & hand_ready``, the rating capture gate's
       enable), ``hand_error``'s QN, the flag's QN
     - ``spare_rating_2_aoi21_0``
   * - ``load_n`` (NOR2)
     - ``~(ena_table | keep)``
     - table gate enable, ``keep``
     - ``spare_rating_2_nor2_0``
   * - flag D (NOR2, or a NOR3 with its third input on the tie net)
     - ``~(rst | load_n)``: the reset into D and the hold multiplexer
     - synchronized core reset, ``load_n``
     - ``spare_rating_2_nor3_0``
   * - flag (SDFHx1)
     - state, QN is ``~flag``
     - 
     - ``spare_rating_2_flop`` at (137.0, 65.2)
   * - flag true (INV)
     - ``flag``
     - the flag's QN
     - ``spare_rating_2_inv_1``
   * - ``take_n`` (NAND3)
     - ``~(hand-off & ~hand_error & flag)``
     - hand-off, ``hand_error``'s QN, flag true
     - ``spare_rating_4_nand3_0``
   * - bit D (OAI21)
     - ``~((hand-off | ~bit) & take_n)``: the hold multiplexer
     - hand-off, the bit's QN, ``take_n``
     - ``spare_rating_4_oai21_0``
   * - bit (SDFHx1)
     - state, QN is ``~bit``
     - 
     - ``spare_rating_4_flop`` at (164.8, 79.2)
   * - bit true (INV)
     - ``bit``, to ``held_data[121]`` D and the AO22
     - the bit's QN
     - ``spare_rating_5_inv_1``
   * - held true (INV)
     - ``held_data[121]``
     - its QN
     - ``spare_rating_5_inv_0``
   * - ``dec_tdata[121]`` D (AO22)
     - ``held_sel & held | bit & record_sel``
     - bit [120]'s selects, held true, bit true
     - ``spare_rating_5_ao22_1``
   * - scan links (BUF, two)
     - each spare flop's QN to its chain successor's SI
     - the flops' QN
     - ``spare_rating_2_buf_0``, ``spare_rating_4_buf_0``

That is 2 flops, 10 gates and 2 buffers of the rating unit's 5 x 20 spares. The plan had a NOR2 for the flag's D; cluster 2's only NOR2 takes ``load_n``, so the flag's D takes cluster 2's NOR3 with its third input left on the tie net rather than cluster 3's NOR2 28 um away. The buffers were added after the first route, on which the direct link from the flag to its chain successor held 1.7 ps at FF (12.5 ps with the buffer). In
release 2.0's netlist the hand-off is net ``_013195_`` (INV of ``~hand_valid
| ~idle``), the table gate's enable ``_012451_`` (OR2 of the reset and the
copy), the rating gate's enable ``net2653`` (OR5 of the reset, ``hand_valid``,
the rating's busy state and the queue's two valid flags), the reset
``net1383``, and bit [120]'s selects ``net1586`` (held) and ``net2902``
(record); the patch identifies each from its cone, not from the name.

**Clock.** The rating unit's spare gate (``spare_rating_clock_gate``) takes
``E`` on its ENA pin instead of the reset. The flag changes at the reset,
the copy and a hand-off; the bit at the reset (as don't-care) and a hand-off;
``E`` is high in each of those cycles, since the hand-off is a cycle with
``hand_valid`` high, which the rating gate's enable holds. A gate enabled by
the rating branch alone would never see a copy (the search waits at the
boundary then and the rating may be idle) and the flag would never set; a
gate enabled by the table branch alone would never see a hand-off and the
flag would never clear. The patched RTL holds the flag on the free-running
core clock, so its bench cannot show this; the sign-off equivalence of the
ECO netlist with the patched RTL does, and so does the gate-level run of
the bench on the ECO netlist. Only this gate's ENA pin moves: repair joined
the spare gates' enables, and the reset net keeps driving the other four
gates on it. The rating unit's three other spare flops are clocked with
``E`` too and keep loading their tie-low D.

**Reset.** The flag takes the synchronized core reset into D (the last
NOR2), and ``E`` holds the reset, so the flag clears in the first reset
cycle. The bit and the queue entries have no reset, as the record fields;
no record is pushed before a hand-off has loaded the bit. The reset
four-state simulation runs on the ECO netlist.

**Scan.** Each used flop leaves the tie net: SE to ``scan_en``, SI to the
net that feeds the SI of the nearest chain flop's successor (the QN of the
nearest chain flop of the core domain, after any hold buffer of that
link), that successor's SI to the spare's QN, and the chain list gets the
spare after that flop, with the chain's new length and polarity. Every
flop after the spare then shifts one edge later and in the other
polarity. The spare gate's SE moves to ``scan_en`` too, so the gate passes
the clock in shift and the three unused flops load zero. By the 2.0
placement the flag goes after a flop of chain 5 (about 1 um away) and the
bit after a flop of chain 6, so chains 5 and 6 grow from 1,340 to 1,341
flops and the others stay (chains 0, 2 and 4 at 1,339, 1 and 3 at 1,340, 7
at 1,264 in the ring domain). Keeping the longest chain at 1,340 would take
a chain 0, 2 or 4 flop 40 to 90 um away and load a functional QN net with
that wire, so the shift grows by one cycle instead. The patch writes the
chain list of the ECO, and the ECO's own scan shift simulation reads it;
run with 2.0's lengths, the simulation must fail on exactly the chains
that the patch restitched (``make eco_chains_fails``).

**Timing at SS, 800 ps** (release 2.0's final netlist, flow extraction,
OCV and 26.67 ps of uncertainty; the new cells and wires estimated at
about 25 ps a gate and 0.6 ps a micrometre):

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival of the base net (ps)
     - Estimate at the new pin (ps)
     - Required (ps)
   * - ``E`` at the spare gate's ENA (gating check)
     - ``_012451_`` 617, ``net2653`` 575
     - 700
     - 941
   * - hand-off to the flag's D
     - ``_013195_`` 643
     - 730
     - 1,020
   * - hand-off to the bit's D
     - 643
     - 740
     - 1,020
   * - bit to ``dec_tdata[121]`` D
     - record select ``net2902`` 677
     - 740
     - 1,007
   * - bit to ``held_data[121]`` D
     - the bit's QN, about 385
     - 470
     - 1,007

The estimates are to be replaced by the timing of the patched database
before routing and by sign-off's after it. The new loads sit on nets with
other endpoints (the hand-off net also enables the rating's capture gate,
the two branch enables feed the branch gates near the clock root, and the
selects of bit [120] feed the queue's data), so the slack of every old
endpoint of a changed net is compared before and after the patch. Release
2.0's worst path (the queue's gate enable from ``dec_tready``, +27.6 ps)
runs through the queue's gate enable, not through the selects of bit [120]
or the branch enables. The spare flops' clock arrives at 274 ps and the
queue flops' at 276 ps at SS, so the new flop-to-flop paths have little
skew; at FF, hold on the direct paths (the bit's QN through one OAI21 to
its own D, through one inverter to ``held_data[121]``, and the chain links
in shift) is judged in both modes by sign-off. A miss is fixed with a free
spare buffer, or a pair of inverters, of the rating clusters, never by a
macro input and never by one inverter, which would turn the logic or the
chain.

**Polarity and proof.** ASAP7's scan flops have only QN, and synthesis may
store a register inverted. The patch takes each base register's QN as the
complement of the register that its name gives, and the proof of the
change is sign-off's: ``rtl`` compares the routed ECO with the patched RTL,
and ``equiv`` compares it with the ECO's synthesized netlist. That netlist
is release 2.0's synthesized netlist with the change made in new cells by
the patch script itself (the flag on the core clock, the bit on the rating
branch clock, as the patched RTL has them), because a whole synthesis of
the patched RTL restructures logic that the change does not touch. The
ECO's route takes under a minute, so a wrong polarity costs one route.

**Loose ends.** The NOR2 that gave ``dec_tdata[121]`` its D keeps its
inputs and loses its only load, and the tie cell of ``held_data[121]``
loses its only load; both stay in place as the base placed them.

**What the plan cannot cover.** If a spare of a type is not free within the
rating unit's clusters, the patch stops with the missing type: no cell is
added. A change of the rating unit's placement would move the clusters,
but the ECO works only on 2.0's base, whose digest it checks first.

6.7 Reset assertion on a clock edge (release 2.2)
-------------------------------------------------

Release 2.2 makes each reset synchronizer's second stage a plain flop, so
that the synchronized reset rises on a clock edge (section 5.2). Both stages
are ``DFFASRHQNx1`` cells whose ``RESETN`` pins share one tie-high net. The
change moves the ``SETN`` pin of ``u_core_reset.stage2`` and of
``u_ring_reset.stage2`` from the reset pin's buffered net to that tie-high
net. No cell or spare is used, and three nets are rerouted: the two pin
nets, which each lose a load, and the tie-high net, which gains two. The
change is made with the table_new change of release 2.1 by the same patch
script, which checks that the net is driven by a tie-high cell and that
both stages of a synchronizer share their preset net before it moves a
pin.

The path from each stage's ``QN`` is unchanged, so the reset tree and every
register it reaches keep their timing. The recovery and removal checks at
the second stage's ``SETN`` go away, and the pin's path to the first stage
stays bounded by the crossing's ``set_max_delay``. The second stage now
samples the first stage's preset, which can change at any time, and has one
clock cycle to resolve before the registers take the reset. Its resolution
time was not computed, as for the other synchronizers, since the kit gives
no metastability figures.

The proof is sign-off's ``rtl`` and ``equiv`` on the routed ECO, the latter
against release 2.0's synthesized netlist with both changes made by the
patch script. The testbench's watch and reset runs (section 8) fail on
release 2.1's RTL and pass on the patched RTL.

7. Sizes and margins
====================

The main sizes and margins are derived below.

- Stream: a full user is 3 + 3 x 512 = 1,539 beats of 128 bits.
- Bank addressing: 128 + 256 = 384 words per user, 128 words per macro.
- Total: 1,024 x 65,535 < 2^26, so a 26-bit accumulator cannot overflow; a
  one-stream total of 512 values fits 25 bits.
- Subchannel sums: 32 x 65,535 < 2^21 for one stream and 64 x 65,535 <
  2^22 for two, so a 32-bit half word holds either.
- Offset word: 13 + 4 + 4 = 21 bits.
- Throughput: the bound is 21,500/L + 600 cycles per user, 2,392 at the
  chosen ``L = 12``, 3,287 at 8 and 5,975 at 4. The plan's worst case at
  ``L = 8`` is 3,164 cycles with 17-cycle turnarounds; the search's
  turnaround is 12 cycles.
- Lane count: ``L = 12`` was chosen because its placed cell count (43,803
  before the clock tree) came nearer the planned 50,000 than that of 8
  lanes (40,640).
- Port budgets: channel 360 ps, decision 450 ps and feedback 400 ps of the
  800 ps period, each to or from one register stage inside the pin.

8. Verification
===============

The reference model (``tb/buhl_la_model.sv``) implements this document and
the interface document in SystemVerilog, and the self-checking testbench
compares every decision record and every ring answer with it. The test plan
is listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``test=random``
     - random users of every bandwidth and random tables, every record against the model
   * - ``test=malformed``
     - early and late ``chan_tlast`` and bad ``scode``, error records and resynchronization
   * - ``test=backpressure``
     - random ``dec_tready`` and ``chan_tvalid`` gaps, error users among the others, and users piling up in both banks behind a stalled decision port
   * - ``test=feedback``
     - reports and collisions, including reports for the user being searched and set operations
   * - ``test=ring``
     - ring reads and writes, refused writes and commits during traffic, words for other stations, answered words passed unchanged
   * - ``test=resets``
     - each reset alone in mid-traffic, both together, at minimum length, from a random start state, in each cycle of a commit handshake, and an access in the first cycle after each reset; each reset pin falling inside a clock phase while every handshake output of its domain is high (release 2.2), and in every run a watch that no handshake output changes between the fall of its reset pin and the next edge of its clock
   * - ``test=workload``
     - back-to-back worst-case users, then idle with both clocks running; prints ``FIGURE user_cycles N`` and the power windows
   * - ``test=table_new`` (release 2.1)
     - ``table_new`` at commits between users under full traffic, with the record queue full, before error users, two commits before one user, core resets around a copy and a ring reset in each core cycle of the commit handshake; every other run checks the bit in every record too

The testbench sees the block at its ports only, and it also runs on
netlists. Some mutants drawn by the sign-off mutant check change no port
value, so no bench run can fail on them. They are listed below with the test
that covers each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no bench run fails
     - Test
   * - SINR read register loads every search cycle (``read_done[m]`` stuck at 1)
     - The extra loads take the word that a bank write returns, and the crossbar reads a register only in the cycle after its read.
     - ``make clock_watch``
   * - macro clock gate always open (``ce`` stuck at 1 in ``ce | rst``)
     - A macro clocked with its enable low neither reads nor writes.
     - ``make clock_watch``
   * - branch clock enable stuck on (``search_wake``, front end ``busy``)
     - A running branch clock loads nothing that an output reads while the branch has no work.
     - ``make clock_watch``
   * - rating ``read_index[1]`` inverted outside CHOOSE
     - CHOOSE clears the index before every READ, and the index is not read outside READ.
     - ``make mutant_proofs``
   * - ``table_new`` flag not cleared by the core reset (release 2.1)
     - After a core reset no user is taken until a commit has completed, and that commit's copy sets the flag anyway, so every record equals the correct design's.
     - none at the ports; sign-off's equivalence of the ECO netlist with the patched RTL compares the flag's next state, reset included

``make clock_watch`` runs the workload in a wrapper of the testbench that
looks inside the RTL. It fails when a gated branch clock or the bank write
clock pulses in the idle window, when a macro clock pulses while the macro's
enable is low outside reset, or when a SINR read register changes without a
read of its macro. ``make clock_watch_fails`` requires each mutant in
``tests/mutants/`` to pass the bench and fail this test. ``make
mutant_proofs`` proves the rating mutant equal to ``buhl_la_rating`` at
every output from a start of zeros, and ``make mutant_proofs_fails``
requires a counterexample for a rating mutant that changes the record. The
sign-off mutant score is unchanged by these tests (28 of 30 and 19 of 20),
because sign-off counts only the bench.

The block has 12 lanes, so every bench run exercises the tree's split of a
cycle that straddles two subchannels. A short test of the project's own
(``make lanes``) runs the workload at 4 and 8 lanes against 21,500/L + 600
cycles per user.
