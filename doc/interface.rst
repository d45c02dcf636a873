=====================
Buhl-LA interface
=====================

This document specifies what is seen at the ports and registers of
``buhl_la``, fully enough to verify the block from its ports. Arithmetic and
tables are in the specification (Buhl-LA specification, sections 2 and 3).

1. Ports
========

Every port belongs to one clock domain and is registered inside the block.
Inputs are captured by a register stage before any logic, and outputs are
driven by registers, except that ``dec_tready`` and ``ring_out_ready`` load
their output registers directly. The ports are listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.25 GHz (1.125 GHz up to release 1.3)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``chan_tvalid``
     - in
     - 1
     - clk
     - west
     - channel stream valid
   * - ``chan_tready``
     - out
     - 1
     - clk
     - west
     - channel stream ready
   * - ``chan_tdata``
     - in
     - 128
     - clk
     - west
     - channel stream beat
   * - ``chan_tlast``
     - in
     - 1
     - clk
     - west
     - last beat of a user
   * - ``dec_tvalid``
     - out
     - 1
     - clk
     - east
     - decision record valid
   * - ``dec_tready``
     - in
     - 1
     - clk
     - east
     - decision record ready
   * - ``dec_tdata``
     - out
     - 256
     - clk
     - east
     - decision record
   * - ``fb_valid``
     - in
     - 1
     - clk
     - east
     - feedback report valid
   * - ``fb_ready``
     - out
     - 1
     - clk
     - east
     - feedback report ready
   * - ``fb_data``
     - in
     - 32
     - clk
     - east
     - feedback report
   * - ``ring_clk``
     - in
     - 1
     - 
     - north
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - north
     - ring word from the previous station valid
   * - ``ring_in_ready``
     - out
     - 1
     - ring_clk
     - north
     - ring word accepted
   * - ``ring_in_data``
     - in
     - 64
     - ring_clk
     - north
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - north
     - ring word to the next station valid
   * - ``ring_out_ready``
     - in
     - 1
     - ring_clk
     - north
     - next station accepts
   * - ``ring_out_data``
     - out
     - 64
     - ring_clk
     - north
     - ring word
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - scan chain outputs

All three streaming interfaces follow AXI4-Stream rules: a transfer takes
place at a rising clock edge where valid and ready are both high, and a
valid word is held unchanged until it is transferred. ``scan_en`` is held
low in functional operation. The RTL leaves ``scan_in`` unused and drives
``scan_out`` low; in the layout each ``scan_out`` bit is the last flop of
its chain, so in functional operation it shows that flop's data and is
undefined after a reset.

2. Channel stream
=================

2.1 Beats
---------

One user's sounding record is a sequence of beats ending with
``chan_tlast``. A user with ``S`` subchannels carries ``32 S`` tone groups
and ``3 + 96 S`` beats, so a user of 16 subchannels is 1,539 beats long. The
beats are laid out as follows.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - [5:0]
     - user number, 0 to 63
   * - 0
     - [8:6]
     - subchannel count code ``scode``: ``S = 2^scode``, legal 0 to 4
   * - 0
     - [127:9]
     - ignored
   * - 1
     - [16i+15:16i]
     - noise power of subchannel ``i``, ``i`` = 0 to 7, unsigned
   * - 2
     - [16i+15:16i]
     - noise power of subchannel ``8 + i``, unsigned
   * - 3 + 3t + j
     - [127:0]
     - bits [128j+127:128j] of tone group ``t``'s 384-bit word, ``j`` = 0 to 2

The noise words of subchannels at or beyond ``S`` are ignored.

2.2 Tone group word
-------------------

Each tone group is a 384-bit word holding the 2x4 channel estimate ``H``
and the user's two precoder columns ``V`` (4x2). Each complex value has its
real part in the lower half of its field. The fields are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [24(4r+k)+11 : 24(4r+k)]
     - real part of ``H[r][k]``, signed 12 bits, ``r`` = 0 to 1, ``k`` = 0 to 3
   * - [24(4r+k)+23 : 24(4r+k)+12]
     - imaginary part of ``H[r][k]``
   * - [192+20(2k+c)+9 : 192+20(2k+c)]
     - real part of ``V[k][c]``, signed 10 bits, ``c`` = 0 to 1
   * - [192+20(2k+c)+19 : 192+20(2k+c)+10]
     - imaginary part of ``V[k][c]``
   * - [383:352]
     - ignored

2.3 Malformed users
-------------------

A user is malformed if ``scode`` is above 4, if ``chan_tlast`` is high on a
beat before the last one that ``scode`` gives, or if it is low on that last
beat. A malformed user is closed with the error record of section 3.3 and no
search. Beats after a missing ``chan_tlast`` are discarded up to and
including the next beat with ``chan_tlast`` high, and the next beat starts a
new user. Records leave in the order in which users arrived, error records
included.

2.4 Flow control
----------------

``chan_tready`` is low while the core is in reset, during the 64-cycle walk
that clears the offset macro after a core reset, until the first commit
after a core reset has completed (section 5.4), and whenever neither SINR
bank is free. A malformed user holds a bank as a searched user does, from
its first beat until about 35 cycles after its last beat at the earliest.
``chan_tready`` may also be low for up to three cycles out of every four
while tone groups are taken, because the complex MACs take one tone group
every four cycles. A gap in ``chan_tvalid`` only delays the user.

3. Decision record
==================

3.1 Handshake
-------------

One 256-bit record leaves on ``dec_tdata`` for each user, in arrival order.
``dec_tvalid`` is low in core reset. Backpressure on ``dec_tready`` stalls
the search once the record queue and the partial-sum buffers are full, and
then ``chan_tready``.

3.2 Fields
----------

The record's fields are listed below. Reserved bits are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [5:0]
     - ``user``
     - user number from beat 0
   * - [8:6]
     - ``scode``
     - subchannel count code from beat 0
   * - [9]
     - ``error``
     - the user was malformed
   * - [10]
     - ``mcs_valid``
     - some stream count passed
   * - [11]
     - ``streams``
     - 0 for one stream, 1 for two
   * - [15:12]
     - ``mcs``
     - chosen MCS, 0 when ``mcs_valid`` is low
   * - [19:16]
     - ``mcs_1ss``
     - highest passing one-stream MCS, 0 when none passed
   * - [20]
     - ``pass_1ss``
     - some one-stream MCS passed
   * - [24:21]
     - ``mcs_2ss``
     - highest passing two-stream MCS, 0 when none passed
   * - [25]
     - ``pass_2ss``
     - some two-stream MCS passed
   * - [29:26]
     - ``cand_1ss``
     - one-stream candidates evaluated, 1 to 14
   * - [33:30]
     - ``cand_2ss``
     - two-stream candidates evaluated, 1 to 14
   * - [46:34]
     - ``offset``
     - the user's offset as used by this search, signed
   * - [63:47]
     - ``sequence``
     - record count since the core reset, modulo 2^17, first record 0
   * - [65+2i:64+2i]
     - ``rating[i]``
     - subchannel ``i``: 0 fails, 1 meets the chosen MCS, 2 meets the next higher MCS
   * - [120:96]
     - ``total_1ss``
     - total of the last one-stream candidate
   * - [121]
     - ``table_new``
     - the first searched user on the table of a commit's copy (section 5.4); from release 2.1
   * - [127:122]
     - reserved
     - 
   * - [153:128]
     - ``total_2ss``
     - total of the last two-stream candidate
   * - [159:154]
     - reserved
     - 
   * - [165+6i:160+6i]
     - ``level[i]``
     - subchannel ``i``'s sum for the chosen candidate, upper six bits

Ratings and levels of subchannels at or beyond ``S`` are zero.

``table_new`` is 1 in the record of the first searched user whose
candidates and rating use the active table of a commit's copy, and 0 in
every other record. An error record keeps it 0, and the next searched user
carries it instead. Two or more copies before the next searched user give
one record with 1. After a core reset, the first searched user follows the
commit that the reset requires, so it carries 1. The field was added in
release 2.1 by a metal-only change; in earlier releases bit [121] is
reserved and zero.

3.3 Error record
----------------

An error record carries ``user``, ``scode``, ``error`` = 1 and
``sequence``. Every other field is zero, and the user's offset word is
neither read nor written.

4. Feedback port
================

A report is one 32-bit word on ``fb_data``, taken when ``fb_valid`` and
``fb_ready`` are both high. Its fields are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [5:0]
     - ``user``
     - user number
   * - [7:6]
     - ``op``
     - 0 NACK, 1 ACK, 2 set offset, 3 set start MCS
   * - [20:8]
     - ``value``
     - op 2: new offset, signed 13 bits; op 3: [11:8] one-stream start MCS, [15:12] two-stream start MCS
   * - [31:21]
     - reserved
     - ignored

An ACK adds the up step of the active table to the user's offset and a NACK
subtracts the down step, both limited to -2048 and 2047 (8 log2 units either
way). Op 2 replaces the offset with its value limited to the same range, and
op 3 replaces both start MCS fields and keeps the offset. Section 7 gives
the outcome of an op 3 taken while its user is searched. The offset field
of the record keeps its 13 bits. The range was -4096 to 4095, with op 2
unlimited, up to release 1.2; release 1.3 changed it by a metal-only ECO, so
that a long run of NACKs cannot move a user's search start more than 8 log2
units from its measured SINR.

``fb_ready`` is low in core reset, during the clearing walk, until the first
commit after a core reset has completed, and while the report buffer is
full. The buffer holds two reports, so reports can be taken on back-to-back
cycles while the offset macro is free. Each report reads and writes the
macro, so reports are taken at one every two cycles sustained.

5. Register ring
================

5.1 Ring word
-------------

Every ring transaction is one 64-bit word. The host sends a request with
``answered`` low, the addressed station answers in place, and the answer
travels on round the ring back to the host. The fields are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``data``
     - write data, or read data in an answer
   * - [39:32]
     - ``address``
     - register address
   * - [40]
     - ``write``
     - 1 write, 0 read
   * - [42:41]
     - ``status``
     - in an answer: 0 done, 1 busy (write refused), 2 no such register
   * - [43]
     - ``answered``
     - set by the station that answered
   * - [46:44]
     - ``hop``
     - stations still to pass before the addressed one
   * - [63:47]
     - ``tag``
     - returned unchanged

5.2 Station
-----------

A station passes a word with ``answered`` set unchanged. It passes a word
with ``answered`` low and ``hop`` above zero with ``hop`` decremented. It
takes a word with ``answered`` low and ``hop`` zero: it carries out the read
or write, sets ``answered`` and ``status``, replaces ``data`` with the read
value on a read, and passes the word on. Every word leaves through one
register stage, in arrival order. A word taken into an empty station leaves
on the second ``ring_clk`` edge after the one that took it at the earliest,
and the station takes no word while it holds one, so it passes at most one
word every three cycles. ``ring_in_ready`` and ``ring_out_valid`` are low
from the first ``ring_clk`` edge of a ring reset until it ends (section 6).

5.3 Registers
-------------

The staged table and the ring's control registers are listed below.
Unlisted bits read as zero and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Meaning
   * - 0x00 + m
     - ``CAL1[m]``
     - [15:0]
     - rw
     - one-stream calibration factor of MCS ``m`` = 0 to 13, signed, log2 with 8 fraction bits
   * - 0x10 + m
     - ``CAL2[m]``
     - [15:0]
     - rw
     - two-stream calibration factor
   * - 0x20 + m
     - ``THR1[m]``
     - [25:0]
     - rw
     - one-stream threshold for 512 values
   * - 0x30 + m
     - ``THR2[m]``
     - [25:0]
     - rw
     - two-stream threshold for 1,024 values
   * - 0x40
     - ``STEP``
     - [7:0], [15:8]
     - rw
     - offset up step (ACK) and down step (NACK)
   * - 0x48
     - ``COMMIT``
     - [0]
     - w, r
     - a write requests a commit; reads give the pending flag
   * - 0x49
     - ``STATUS``
     - [3:0]
     - r
     - [0] commit pending, [1] active table valid, [2] core in reset (the synchronized ``rst_n``, not the clearing walk), [3] staged writes locked

Every address not listed answers a read or a write with status 2 and zero
data. A write to
``STATUS`` answers status 2 and zero data. A write to the staged table or ``COMMIT``
while a commit is pending, or while staged writes are locked, is refused
with status 1 and changes nothing.

The staged table has no reset. It powers up undefined, and a ring reset
leaves it unchanged, so the host writes every entry before the first
commit after power-up.

5.4 Commit
----------

A write to ``COMMIT`` makes the commit pending. The core copies the whole
staged table into its active table in one core cycle, at the next boundary
between two users: after the previous user's two-stream search has ended
and its rating thresholds are latched, and before the next user's offset
read. The commit completes once the core's acknowledge has been seen high
and then low and the active table is valid. The host can poll ``STATUS``.

A core reset marks the active table invalid. A commit that is pending at a
core reset, or whose acknowledge the reset cuts short, completes after the
reset: the ring side raises its request again, while the commit is
pending, whenever it sees the acknowledge low and the synchronized
table-valid flag low. After a core reset the block takes no channel stream
or feedback until a commit has completed.

A ring reset clears the station, the request and the pending flag but not
the staged table. Staged writes and commits are then refused until the
acknowledge has been seen low, so the core is never copying while the table
changes. A commit that the core had not acknowledged when a ring reset
began may or may not take effect, so the host commits again after a ring
reset.

The copy itself is not visible at the ring. From release 2.1 the record of
the first searched user that uses a copied table carries ``table_new``
(section 3.2), so firmware can tell which decisions follow a new table even
where the new table gives the same records as the old, such as the commit
of an unchanged table after a ring reset. Where a ring reset leaves it open
whether a commit took effect, a record with ``table_new`` shows that its
copy happened, provided every earlier copy has already had its record with
``table_new``.

6. Resets
=========

Each reset pin presets the first stage of a two-stage synchronizer in its
own domain, and the second stage asserts and releases the reset on rising
edges of that domain's clock. A reset is asserted on the first edge after
its pin falls, or on the second where the pin falls inside the setup window
of the first. The domain's handshake outputs (``chan_tready``, ``fb_ready``
and ``dec_tvalid`` for ``rst_n``, ``ring_in_ready`` and ``ring_out_valid``
for ``ring_rst_n``) hold their values from the fall of the pin to that edge
and are low after it. A transfer on that edge is made by logic that is not
yet in reset. A beat, report or ring word taken on it is then lost with the
rest of the domain's state, and a record or ring word given out on it has
left. From power-up the handshake outputs are defined from the first edge
of each clock after its pin has fallen.

The minimum lengths are listed below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running, and while ``ring_rst_n`` is low too, until ``ring_rst_n`` has been low for 4 ``ring_clk`` cycles
     - every core register, the record queue, the feedback buffer, the commit acknowledge and the active table's valid flag
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles, with ``ring_clk`` running
     - the station, the commit request and pending flag

The ring side clears its commit request on the second ``ring_clk`` edge
after its pin falls, or on the third. Where both resets are low, as at
power-up, the core must stay in reset until then, or it can copy the staged
table on a request left from the start state, so ``rst_n`` is held for 4
``ring_clk`` cycles of the ring reset.

A core reset alone leaves the ring working: words pass and the staged table
can be read. Users in progress are lost without a record. A ring reset alone
leaves the core working with its active table. No port accepts a transfer
while the logic behind it is in reset, and every port can accept in the
first cycle after its reset ends where section 2.4, 4 or 5.2 allows it. A
reset ends when its synchronizer releases it, on the second edge of its
clock after the pin rises.

7. Order where requests meet
============================

The outcome of requests that meet on one address or resource is listed
below.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - offset macro
     - report, search read at user start, start-MCS write-back
     - one access a cycle through one read-modify-write pipeline with same-address forwarding; every access sees all accesses granted before it
   * - offset macro
     - report for the user being searched
     - applied to the stored offset; the search keeps the offset it read at user start, which the record shows
   * - offset macro
     - report and search read for one user in the same window
     - order free: the record's ``offset`` is one of the values the offset held between the user's last beat and its record. A report taken before the user's last beat is applied before its search read.
   * - offset macro
     - start-MCS write-back and a report
     - applied in grant order. An ACK, a NACK or op 2 changes only the offset. An op 3 writes the same fields as the write-back, so one taken between the user's last beat and its record may be replaced by the write-back, and one taken after the record stands.
   * - offset macro
     - write-back and the next search of the same user
     - the next search starts from the written start MCS
   * - partial-sum macros
     - search write and rating read
     - never the same address: the rating reads the other user buffer
   * - SINR banks
     - front-end write and search read
     - never the same bank: a bank is freed only after its user's last read
   * - active table
     - commit and search
     - copy only at a boundary between users; every candidate of a user and its rating use one table, and the first searched user after the copy carries ``table_new``
   * - staged table
     - ring write and commit copy
     - writes refused while a commit is pending
