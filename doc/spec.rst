Itzehoe-FGX specification
=========================

Itzehoe-FGX is the receive side of a FlexE group of up to eight 100G PHYs. It
finds the overhead of every PHY, removes the skew between the PHYs and hands
the group's blocks to the client demultiplexer, 16 blocks a cycle, each tagged
with its calendar slot and client number. A PHY can be added to or removed
from a running group without disturbing its clients. The design is built on
ASAP7 at 1.1 GHz as eight identical hardened lane partitions and a top, about
110,000 cells and 80 SRAM macros in all.

This page explains how the design works and where its main numbers come
from. What is seen at the ports and in the registers is defined in
*Itzehoe-FGX interface*, which is binding and is not repeated here. Section
names in italics refer to that document, and rows such as R6, M1 or F3 to
*Itzehoe-FGX design review*. How the block is handed over is in
*Itzehoe-FGX integration notes*.


Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Units
     - Size
   * - ``fgx_top``
     - the block
     - ``fgx_group_aligner``, ``fgx_cal_sequencer``, ``fgx_axi_regs``,
       ``fgx_core_status``, ``fgx_pcs_stage``, ``fgx_client_stage``,
       two ``fgx_reset_sync``
     - planned 14,000 cells of its own
   * - ``fgx_lane``
     - ``u_lane0`` to ``u_lane7``
     - ``fgx_oh_locator``, ``fgx_deskew_buffer``, ``fgx_slot_tagger``
     - about 12,000 cells and 10 macros each (planned 21,000 cells and 8
       macros, corrected under Deskew depth below)

Three wrappers hide the kit. ``fgx_sram_64x64`` is the only module that names
the macro ``fakeregfile_64x64``, ``fgx_clock_gate`` wraps the integrated clock
gate ``ICGx1_ASAP7_75t_R`` with its SE pin on ``scan_en``, and
``fgx_reset_sync`` holds the reset synchronizer. Every lane is the same hard
macro, so its number comes in on ``cfg_lane_id``, tied at the top.

We count in words, entries and cycles. A word is two 66b blocks, and an entry
of a deskew buffer holds one word. A cycle is one period of ``core_clk``
(909 ps). A 100G PHY delivers 66b blocks at 103.125 Gb/s, so one entry lasts
2 x 66 bit / 103.125 Gb/s = 1.28 ns on the line. The core takes up to one
word a cycle, and a PCS at line rate is therefore valid in 781.25 / 1100 =
71.0% of the cycles. Skew between two lanes is counted in entries, at the
worst instant, so gaps in the PCS valid pattern of the latest lane count as
skew.


Data flow
---------

Each lane writes every valid word into its deskew buffer. The top's group
aligner keeps a credit for every entry that a lane reports, and reads all
member lanes in the same cycle whenever every member has a credit. The read
returns the same overhead block on every lane in the same cycle, and the slot
tagger labels each block on its way out. The loop is drawn below with the
register stages of each part.

::

    pcs_data --> PCS stage --> lane: input reg -> locator reg -> write reg -> SRAM
                  (top)                                                       |
                                             aln_wr, aln_mf (port registers) <+
                                                    |
                                  top: capture reg -> credit compare -> release reg
                                                                           |
    client_* <-- client stage <-- lane: cli_* reg <- tag reg <- read reg <- input reg
                  (top)                                         (SRAM read, depth mux)

Write side
~~~~~~~~~~

In the table, cycle 0 is the cycle in which the word that completes an entry
is at the lane's ``pcs_data`` port. It arrived at the top's port one cycle
earlier and passed the top's PCS stage register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded at the start of the cycle
     - Work in the cycle
   * - 1
     - input register (word, valid, configuration)
     - marker compare in both blocks, position count, idle count for loss of
       signal
   * - 2
     - locator register (word, multiframe-start half, locks, loss of signal)
     - realign, write decision with the overflow check, write pointer,
       bank decode, clock gate enables
   * - 3
     - write register (two payloads, four sync-header bits, address, bank),
       gated by the write decision
     - write enable, address and data at the macro pins, fill count
   * - 4
     - macro write, sync-header flops, ``aln_wr`` and ``aln_mf`` port
       registers
     - ``aln_wr`` at the lane port

The overhead spacing S = 20 x N + 1 is odd, so the overhead block alternates
between block 0 and block 1 of a word. A multiframe is 256 x S blocks, an even
number, so every multiframe start of a lane falls in the same half. Take
N = 1 (S = 21) and a multiframe start in block 1 of word w. The lane then
holds block 1 back and writes {w.1, w+1.0}, {w+1.1, w+2.0} and so on, so that
the entry with the multiframe start has it in block 0, like every other lane.
This is the write-side realignment of *Write side*. It costs one register of
66 bits and adds no cycle, because the entry is written when the word that
completes it arrives.

The write side also votes C from every overhead frame with a good CRC and
records the last vote before each multiframe start together with the entry of
that start. A join takes its calendar from this record, as explained under
Calendar and the A/B switch below.

The locks follow the rules of *Write side* in the interface. Multiframe lock
is taken only from the OMF of good frames, because one bit error must not
move a lane's multiframe start. Take a lane that searches from frame 2. If
a line error turns frame 11's OMF into 1, frame 12 looks like frame 0; if it
turns frame 31's OMF into 0, frame 31 does. Both frames fail their CRC, so
neither gives lock. The start frame's own CRC is known only two overhead
blocks after its start, so the frame at which lock is taken cannot start the
write side, and the first start comes a multiframe later. By then every
vote belongs to the current lock, since lock needs two good frames in a row.
The loss rule of two OMF mismatches in a row cannot see a count that is
exactly one frame off, because such a count disagrees with the OMF only at
frames 16 and 0. A good frame whose OMF differs from the count therefore
drops multiframe lock at once. That drop comes at the frame's CRC check,
after its start, so a counted frame 0 starts the write side only when its
own OMF is 0 and the frame before read OMF 1. A count a frame ahead meets
OMF 1 at its frame 0, and a count a frame behind met OMF 0 in its frame 31,
so neither starts, whatever the CRC of those frames. Loss of signal drops both locks, since the
count stood still while blocks went by.

Credit loop
~~~~~~~~~~~

The credit loop continues the write side. A lane's port registers carry
``aln_wr``, ``aln_mf`` and ``sts_wr_on`` in cycle 4, the aligner captures all
three in one register, compares the credits of all members in one cycle and
loads one release register for each lane, close to the lane, to keep the
fanout small. Because ``sts_wr_on`` passes the same capture register as
``aln_wr``, the aligner never sees a lane's write side off before its last
entry.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded at the start of the cycle
     - Work in the cycle
   * - 4
     - lane port registers
     - ``aln_wr``, ``aln_mf`` and ``sts_wr_on`` cross the channel to the die
       centre
   * - 5
     - aligner capture register
     - credit update, read condition, boundary count, join and leave
       decision
   * - 6
     - release register, one a lane
     - ``aln_read`` and ``aln_join`` at every lane port

The loop takes 2 cycles from ``aln_mf`` at a lane port to ``aln_read`` at
every lane port. The bound is 6, which leaves room for a repeater register
in each direction if a placed wire needs it. Each such register adds one
entry to the skew margin below. A read never reaches an entry that was not
written, because the credit for an entry is sent only after the write, and a
lane can be read from its first entry.

Read side
~~~~~~~~~

Cycle 0 is the cycle in which ``aln_read`` is at the lane's port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded at the start of the cycle
     - Work in the cycle
   * - 1
     - input register (read and join command)
     - read address, ``ren`` and read clock gate enable of one bank, 64:1
       sync-header select in every bank
   * - 2
     - macro read at the edge, sync-header bank registers
     - 5:1 depth mux on the registered one-hot bank, in the channel between
       the macro columns
   * - 3
     - read register
     - block positions, slot numbers, calendar switch at a multiframe start,
       CRC term of an overhead block
   * - 4
     - tag register, CRC term register
     - calendar A or B lookup (20:1 of 16 bits, for each block), CRC check
       and C vote of the overhead, calendar entry write
   * - 5
     - ``cli_*`` port registers
     - client stage register at the top in the next cycle

So the release reaches aligned data at the lane port in 5 cycles, the same
as with the withdrawn macro shape, because the wider depth mux stays in the
macro's own read cycle. From a word of the latest lane at the top's
``pcs_data`` port to its blocks at ``client_block`` it takes
1 + 4 + 2 + 5 + 1 = 13 cycles when nothing else holds the read back.


Group start and joins
---------------------

The rules are those of *Group aligner*. Here we explain how they play out.

For a member, the credit count is the entries reported less the entries read.
For a lane that is not a member, the aligner counts the entries reported since
and including its latest ``aln_mf``, and that marker is valid while the count
is below ``DESKEW_DEPTH - 8`` (312) and the lane's ``sts_wr_on`` has stayed
1 since that ``aln_mf``. An expired marker is never joined, because its entry
may already have been overwritten. A marker from an earlier run of the write
side is dropped when ``sts_wr_on`` falls. Without that, a lane whose write
side restarts in block 1 raises ``sts_wr_on`` one word before its new
``aln_mf``, and the old marker would start the group on entries that the new
run has not written.

Group start
~~~~~~~~~~~

In the normal case every enabled lane locks, and the group starts as soon as
all of them hold a valid marker. They all join with the first read, and each
lane reads its recorded multiframe-start entry. Take three lanes in which lane
0 writes the multiframe start 30 entries before lane 2, and lane 1 10 entries
before. Lane 2's ``aln_mf`` is at its port in cycle 4 after its word, the
aligner captures it at edge 5 and releases the join at edge 6, and all three
lanes read their multiframe-start entries at edge 8. At that moment lane 0
holds 30 + 5 = 35 entries that were written and not read, and it keeps that
fill for as long as the skew stays.

After a core reset, or when the lanes are enabled together, each lane
reaches its first multiframe start at its own skew, and its ``sts_wr_on``
rises only then. The start therefore waits for every enabled lane that is
not refused and has no loss of signal, whether its write side runs yet or
not. In the example above lane 2's write side is still off when lane 0's
marker arrives, and the group waits the 30 entries for it.

The start does not wait for a lane that cannot deliver a marker in time. A
lane with loss of signal is not waited for at all, and when one valid marker
reaches a count of ``DESKEW_DEPTH - 9`` (311) and would expire next, the
group starts with the lanes that have a valid marker. The others are then
added like added PHYs. A lane with signal that never reaches a multiframe
start (one that cannot find frame lock, say) holds every start that long.
The earliest lane then holds ``DESKEW_DEPTH - 5`` entries (315 at 320),
because its count of 311 includes the marker's own entry, which the join
reads, and the loop adds 5. At full rate it gains one more for each cycle
of a later pause. The stall margin of *Skew tolerance* is then spent, and a
member that goes silent overflows that lane. Take lane 0 leading lane 3 by
315 entries. Lane 0's marker reaches 311 before lane 3's marker arrives, so
the group starts with lane 0 alone. At the next boundary lane 3 is late.
Lane 0's credits stand one below the limit, so the aligner pauses for one
cycle, after which they reach it and lane 3 is refused (``ADD_REFUSED``).
Lane 0 then holds 316 entries. A dead PHY or a lane beyond the skew
tolerance therefore never holds the group back, and the refusal names the
lane (row M7).

Join of an added PHY
~~~~~~~~~~~~~~~~~~~~

An added PHY joins at a multiframe boundary of the group, which the aligner
finds by counting reads modulo 128 x S from the first read of the group.

A leading PHY has written its multiframe start before the group reads the
boundary. Its marker is still valid at the boundary read, so it joins with
that read and starts at the same overhead block as the members. Its fill
then equals the entries by which it is ahead of the latest member, plus
the loop's 5 entries.

A late PHY has its write side running (it is locked and has passed an
earlier multiframe start) but no valid marker when the group reaches the
boundary. The aligner then stops just before the boundary read and waits.
Every buffer keeps filling, so no block is lost. The pause ends in one of
four ways:

* The added lane's ``aln_mf`` arrives. The aligner releases all lanes with
  the boundary read and the join within 2 cycles of the marker at its port
  (bound 6). The pause lasted the added lane's lag.
* The added lane loses multiframe lock or signal. The aligner resumes
  without it and refuses it.
* A member's credit count reaches ``DESKEW_DEPTH - 8``. Waiting longer could
  overflow that member, so the aligner resumes without the added lane and
  refuses it. The count is checked in the first paused cycle too, so a member
  already at the limit means no pause at all.
* The added lane reports ``DESKEW_DEPTH - 8`` entries after it was first
  waited for without an ``aln_mf``. It was early, not late, and its marker
  had expired.
  Without this exit a pause during which every member stops writing would
  last a whole multiframe, and the lane would join the wrong multiframe
  (row M8).

A pause that ends in a refusal leaves every member with the length of the
pause as extra fill. At full rate that backlog never drains, because the
lanes write in every cycle in which the group reads, so a later add is
refused sooner. At the real 71% valid the group can read in every cycle
while the backlog lasts, and the lanes write in only 71% of them, so it
drains.

A refused lane sets ``ADD_REFUSED`` and stays refused until the next write
to ``LANE_EN``. Any write clears every refusal, so software retries a lane by
writing its bit at 1 again, without a disable in between (row M5).


Leaving the group
-----------------

A lane that is disabled by register leaves at the next boundary read. The
aligner sends it a leave command (``aln_join`` 1 with ``aln_read`` 0) in the
cycle in which the others read the boundary entry, so its last delivered
block is the last one before the boundary and the other lanes see no gap. A
join and a disable of the same lane at the same boundary resolve in favour of
the disable. A disable that lands one or two cycles after the aligner decided
a join reaches the lane before the join does, and the lane keeps writing
until the join makes it a member, then leaves at the next boundary read.
Until it leaves, a disabled member still counts as a member, and
the sequencer's condition, which looks only at enabled lanes, can ignore it
because it leaves before any switch can land.

A lane whose write side stops leaves by draining. Its write side stops when
it loses frame or multiframe lock, declares loss of signal after 32 cycles
without a valid word, or would overwrite an entry that was not read
(overflow). ``sts_wr_on`` then falls no earlier than its last ``aln_wr``. The
aligner keeps reading the lane with the group while it has credits, because
the read condition accepts a member that has a credit or whose ``sts_wr_on``
is 0. In the cycle in which its credits are spent, it leaves. So all of its
buffered blocks are delivered in order, and it writes nothing after it has
lost lock. The lane rejoins only through a new join, like an added PHY, since
its write side restarts only at a multiframe start after it has left. Relock
takes more than a multiframe, far longer than the loop, so a relocked lane
never reports a newer multiframe start inside the join pipeline.

On an overflow, the write that would overwrite an unread entry and all later
writes are dropped. The lane delivers the unbroken run of entries that it
wrote, raises ``sts_ovf`` until it leaves, and then drains and leaves as
above. A group whose last member leaves stops, and it starts again by the
start rule.


Calendar and the A/B switch
---------------------------

Tagging
~~~~~~~

The slot tagger counts block positions on the read side, from the
multiframe start that the join read. Overhead blocks leave with slot 255, and
a data block at position p gets the slot ``cfg_lane_id x 20 + (p - 1) mod 20``
and that slot's client number from the calendar in use. Each lane keeps its
own copies of calendars A and B (20 entries of 16 bits each) in clock-gated
flops, with a written bit for each entry. Block 2 of frame f (f below 20)
carries slot f of both calendars, and the tagger checks the frame's CRC-16
before it uses any field of the frame.

After a join both calendars hold 0xFFFF and every written bit is clear. A
good frame f then writes entry f of both calendars. An entry of the calendar
in use is written only while its bit is clear, so the calendar in use is
learned once, in the first multiframe after the join, and never changes
under traffic. Until frame f has been read, slot f leaves with client
0xFFFF. Without this rule the calendar in use would stay at 0xFFFF until the
first switch after every join (rows F1 and M1). The calendar not in use takes
every good frame, except while ``cfg_cal_arm`` freezes it.

C is voted over the three C copies of a frame (blocks 0, 1 and 2), in frames
whose CRC is good, and CR is taken from block 2 of the same frame. A single
bit error in one C copy is outvoted, and a frame with a bad CRC changes
nothing. A far transmitter that changes C during multiframe m switches its
data at the start of multiframe m + 1. The taggers switch there too, at the
multiframe start of their own read side, and since the lanes are aligned they
all switch on the same block. The far end changes C no later than frame 30,
so that at least two frames carry the new value and one CRC error cannot
delay one lane's switch.

A join takes as its calendar in use the C that the write side voted from the
last good frame before the joined multiframe start. That is the calendar the
far end uses from that start. The C copy in the multiframe-start block itself
is not used, because it is not yet covered by a CRC and because it already
shows a change that takes effect only a multiframe later (rows F2 and M6).

Handshake
~~~~~~~~~

The A/B switch sequencer at the die centre runs the handshake. A request is
pending when the members agree on CR and it differs from the calendar in use.
It is acknowledged while every enabled lane is a member with ``sts_cal_rx``
at 1, which is what makes a switch wait until an added PHY is aligned. A
member takes part in the CR vote from its join, with the CR recorded with
its join until its first good frame.

``cal_ca`` carries a calendar rather than a level, 0 for A and 1 for B. While
a request is acknowledged it shows the requested calendar, and otherwise the
C voted by the lowest-numbered member (held while the group has no member).
The far end may switch when the CA it receives equals its CR. With a level,
the far end could not tell an old acknowledgement from a new one. Right after
a switch it would still see the previous 1 through its return path, take it
for the next request and switch to a calendar that was never received (row
M3). The reset value of ``cal_ca`` reads as calendar A, so the far end must
trust CA only after the receiving group has run for a multiframe.

``sts_cal_rx`` restarts whenever the lane's voted CR changes, as well as at a
switch or a join. So an acknowledgement needs every slot to be received after
the request, which is at least one multiframe after CR rises, and contents
that the far end rewrote just before its request cannot be acknowledged on an
older copy (row M2). While the request is acknowledged, ``cfg_cal_arm``
freezes the calendar not in use in every lane, so that the contents that were
acknowledged are the ones that go into use.

A switch, step by step, for a group on calendar A:

#. The far end writes B into slots 0 to 19 and raises CR. Each lane votes CR
   from its next good frame, and its received-calendar status restarts.
#. Within one to two multiframes every member has received B in full. The
   request is acknowledged, ``cal_ca`` shows 1 (B) and ``cfg_cal_arm`` freezes
   B in every lane.
#. The far end sees CA equal to its CR and changes C, at the latest in frame
   30. At the next multiframe start the far end and every lane switch to B.
#. The request is no longer pending. ``cal_ca`` now shows the voted C of the
   lowest member, which is B, so it stays 1.

A change of C is always followed, even without CA, because a lane that
stayed on the old calendar would tag the new calendar's slots with wrong
clients. ``C_UNACKED`` is set when a member's voted C differs from its
calendar in use while no request for that calendar is acknowledged. It is
reported when the far end announces the change, before the switch, and
neither a group that starts on B nor a change of the lowest
member sets it (row M4). ``C_DISAGREE`` is set when members disagree on the
calendar in use, which takes a bit error.

Management order
~~~~~~~~~~~~~~~~

The hardware cannot see a PHY that software has not enabled, so the order of
management steps is part of the design (*A/B switch sequencer*, row M5). The
hardware does not check it.

* To add a PHY, software writes its ``LANE_EN`` bit to 1 and waits until
  ``GROUP_STATUS`` shows the lane as a member. Only then does the far end
  request the calendar that gives the PHY slots.
* Software writes ``LANE_EN`` only while no request is pending, that is while
  ``GROUP_STATUS`` shows the members' CR equal to the calendar in use.
* A refused lane is retried by writing ``LANE_EN`` with its bit still at 1.
* To remove a PHY, the far end first switches to a calendar without its
  slots and reprograms the other calendar the same way. Software then writes
  the PHY's ``LANE_EN`` bit to 0, and the lane leaves at the next group
  multiframe boundary.
* ``OH_SPACING`` is taken by the core only while no lane is enabled and the
  group has no member, so software changes it before it enables the lanes.
  A change, or an AXI reset, under traffic takes effect after the group has
  emptied.

If a member fails while a request is pending, CA stays off until the lane is
a member again. When it cannot rejoin, the far end withdraws the request (CR
back to the calendar in use), and software then disables the lane.


Skew tolerance
--------------

The skew tolerance is the largest skew between the earliest and the latest
member at which no limit of the design is reached, even while the group
stalls for a member that lost its signal. It is (``DESKEW_DEPTH`` - margin)
x 1.28 ns, and the margin has three parts.

The first part is the entries in flight in the loop. When the latest lane
writes entry X at edge 4, the group reads X at the macros at edge 8. In
between, the early lane writes one entry a cycle, and the write at edge 8
still finds X occupied. That is five stages, counted from *Fixed latencies*:
``aln_wr`` registered after the write, the capture register, the release
register, the lane's input register and the macro read. An early lane k
entries ahead therefore holds up to k + 5 entries.

The second part is the stall for a member that goes silent. The worst case
is the latest member, since its credits run out first. The timeline below
counts cycles from its last valid word at its ``pcs_data`` port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Silent lane and aligner
     - Early lane
   * - 0
     - last valid word at the silent lane's port, none in cycles 1 to 32
     - writes one entry a cycle
   * - 4
     - ``aln_wr`` for the silent lane's last entry X
     - writes X + k
   * - 8
     - the group reads X at the macros, the last read with a credit
     - holds k + 5 entries
   * - 33
     - the 32nd idle cycle reaches the lane's input register
     - writes on
   * - 34
     - loss-of-signal flag, and frame lock 0 in the locator register
     - writes on
   * - 35
     - write side off
     - writes on
   * - 36
     - ``sts_wr_on`` is 0 and ``sts_los`` is 1 at the lane port
     - writes on
   * - 37, 38
     - capture, then release of the others and the leave of the silent lane
     - writes on
   * - 40
     - the others are read again at the macros
     - holds k + 5 + 31 entries

The write side stops on the lost frame lock, which the locator drops in the
cycle in which it declares loss of signal. The loss-of-signal flag itself
reaches the write side one cycle later. The group misses the reads at edges
9 to 39, which is 31 cycles, and the early lane writes 31 entries more than
it reads. This number holds while ``sts_wr_on`` falls at the lane port no
later than 36 cycles after the last valid word. Every cycle more costs one
entry of tolerance.

The third part is the aligner's own limit of ``DESKEW_DEPTH - 8``, at which a
marker expires and a pause gives up. We keep it clear, so that within the
tolerance no lane's marker expires before it joins, no pause is refused
because of the skew, and a stall never drives a member's credits to the
limit. The alignment loop model shows how much this limit itself must hold
back. With the 2-cycle loop a margin of 3 entries is enough (2 overflows a
member and 1 overwrites a joined multiframe start), and every repeater
register added to the loop needs one more, so the 6-cycle bound needs 7. The
8 of the interface covers it.

So the margin is 5 + 31 + 8 = 44 entries.

.. list-table::
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - Tolerance (entries)
     - Tolerance at 1.28 ns an entry
   * - 192
     - 148
     - 189.4 ns
   * - 256
     - 212
     - 271.4 ns
   * - 320 (chosen)
     - 276
     - 353.3 ns

The requirements ask for 328 ns, which is 256.25 entries of tolerance and
therefore a depth of at least 301. Their figure for 256 entries,
256 x 1.28 ns, leaves no margin, and the plan review showed that it cannot
hold (row R6). Of the three depths only 320 meets 328 ns, with 25 ns to
spare.

Beyond the tolerance the limits come in this order at 320 entries. Up to 284
entries of skew, the group survives the silent-member stall without an
overflow (284 + 36 = 320). From 285 entries that stall overflows the early
lane, which then delivers what it wrote and leaves. From about 311 entries
the early lane's marker reaches ``DESKEW_DEPTH - 9`` before the latest lane's
marker arrives, so the group starts without the latest lane and refuses it.

A multiframe must also be longer than the depth plus the skew and the loop,
or a lane could join one multiframe late. At N = 1 a multiframe is
128 x 21 = 2,688 entries, far more than 320, and a longer spacing only adds
to it.


Memory
------

Rebanking
~~~~~~~~~

The first plan held each lane's 256 entries in four 128x64 1R1W macros, two
wide (the payloads of block 0 and block 1) and two deep, with a 2:1 depth mux
after the macros. The memory release withdrew that shape. Each lane now uses
``fakeregfile_64x64`` (1R1W, 64 words of 64 bits, 8.36 x 28.0 um), two wide
and five deep at the chosen depth of 320, ten macros in all, with a 5:1 depth
mux. The mux sits in the macro's own read cycle, between the macro columns,
so the read latency stays at 5 cycles. The macros take 10 x 234.1 =
2,341 um2 a lane, against 4 x 280.9 = 1,124 um2 for the withdrawn shape at
256 entries.

The sync headers (4 bits an entry) are kept in flops, because a 64-bit macro
word holds exactly one payload. They are written with the entry, selected
64:1 inside every bank in cycle 1 of the read side and registered, and then
pass the same bank select as the payload. ``wmask_in`` is tied high.

A read and a write of the same entry in one cycle return the old contents,
which is what the macro does. It cannot happen while the aligner keeps its
credit rule. The overflow check counts a read from its command register
(cycle 1 of the read side), one edge before the read reaches the macro, so a
write into an entry that is read in the same cycle is still allowed.

Bank clock gating
~~~~~~~~~~~~~~~~~

The macro's Liberty charges 1.345 pJ on every edge of ``rclk`` and ``wclk``.
With free-running clocks that is 4 x 1.345 pJ x 1.1 GHz = 5.9 mW a macro,
before the specification's 2 mW for the array is added. Each macro's
``rclk`` and ``wclk`` therefore pass a clock gate that its bank's read or
write enables. A full-rate stream writes one bank and reads one bank a cycle,
so with five banks each clock runs in a fifth of the cycles and the clock
energy falls to about 1.2 mW a macro. These are estimates on the typical-only
view of the macro, and signoff measures the power at the first layout.

Withdrawn shape
~~~~~~~~~~~~~~~

The flow builds its list of allowed macros at build time, from the
platform's list less a committed list of withdrawn shapes, which names
``fakeregfile_128x64``. A script of our own searches every netlist, LEF and
GDS of a build for that name and fails on a hit, or when it finds no file to
search (exit criterion E3).

Deskew depth
~~~~~~~~~~~~

``DESKEW_DEPTH`` may be 192, 256 or 320 entries, a multiple of the 64-entry
macro, which gives 3, 4 or 5 banks and 6, 8 or 10 macros a lane. It is set
in one place, the RTL's constants header, from which the flow takes it too.
The first synthesis of the lane at all three depths (``make synth-study``,
which writes ``build/synth_study/cells.txt``) gave these counts:

.. list-table::
   :header-rows: 1

   * - Depth
     - Macros
     - All cells
     - Logic cells
     - Flops
     - Clock gates
     - SLVT
     - Area with macros (um2)
   * - 192
     - 6
     - 9,852
     - 9,313
     - 2,967
     - 252
     - 24.1%
     - 2,949
   * - 256
     - 8
     - 10,936
     - 10,308
     - 3,232
     - 320
     - 22.2%
     - 3,571
   * - 320
     - 10
     - 11,807
     - 11,106
     - 3,497
     - 388
     - 26.1%
     - 4,175

An entry costs about 15 cells (1,955 cells for the 128 entries from 192 to
320), mostly its four sync-header flops, their write decode and clock gate,
and its share of the select. No depth comes near the planned 21,000 cells.

We chose 320. It comes nearest the planned size, and it is the only depth of
the three whose skew tolerance (353 ns) meets the requirements' 328 ns. The
planned lane size is corrected to about 12,000 cells instead of adding logic
to reach 21,000. The block then holds about 8 x 12,000 + 14,000 = 110,000
cells and 80 macros, against the requirements' estimate of 182,000 cells and
64 macros. The price of the depth is two more macros a lane, a taller macro
column and longer scan chains, which the floorplan and scan sections below
take up.


Clocks, resets and modes
------------------------

Clocks
~~~~~~

``core_clk`` has a period of 909 ps and clocks the lanes, the aligner, the
sequencer, the status capture and the I/O stages. ``axi_clk`` has a period
of 1818 ps and clocks the AXI4-Lite register file. The chip's clock unit
divides it from the core clock and delivers both with aligned rising edges at
the block boundary. The SDC creates each clock on its port and times the paths
between them as synchronous, with no exception. Configuration goes straight
from the register file into core logic and status straight back.

Setup uncertainty is 27 ps and hold uncertainty 8 ps, in every mode. Setup
and hold are signed off in both modes at SS (0.63 V, 100 C) and at FF, with
5% on-chip variation early and late on cells and nets, and 10% on the macro,
whose Liberty is a typical view only. The same derates are set in the flow.
TT is the corner of the power and IR-drop checks.

The top's tree reaches each lane's ``core_clk`` pin earlier than the top's own
registers by the lane's insertion delay, which the lane's timing model gives
at each corner. ``axi_clk`` gets its own tree, which the top's clock script
balances to the insertion of ``core_clk`` at the registers (row F4). Flat
timing of the whole block checks both.

Inside a lane, one tree serves free and gated registers alike. Every clock
gate stands within 2 um of its registers' box, and a gate that drives up to
four registers alone over more than 12 um is an ICGx2. Wider gated groups
get a tree of their own, whose leaves are split by location until none spans
more than 20 um, each leaf buffer at the centre of its registers' box and
sized to them (``BUFx4`` for up to four registers, ``BUFx8`` for up to
eight). A gated trunk whose leaves spread over more than 30 um, or lie on
both sides of a macro, is split in two the same way, each trunk buffer at
the centre of its leaves or at the macro's edge nearest its driver, and a
``BUFx8`` where it drives up to four leaves. All of this comes before the
gated and free branches are balanced, since a trunk split after balancing
put its branch out of balance. ASAP7's clock wires are resistive, so a leaf
over 20 um or a buffer 15 um from its registers read over 100 ps of slew at
TT. The flow estimates the clock-pin slew at TT after the tree and after
global route and aims at 50 ps, below sign-off's 60 ps, and every other pin
of the tree stays under the SDC's 100 ps.

Resets
~~~~~~

ASAP7's scan flops have no asynchronous reset, so every reset in the design
is synchronous. ``core_rst_n`` and ``axi_aresetn`` each pass an
``fgx_reset_sync`` on their own clock, three plain flops in series from the
pin, which synchronizes both the assertion and the release. A 2:1 mux after
the third flop selects the pin itself when ``test_mode`` is 1, so that a
tester controls the resets directly. These six flops are the only ones
outside the scan chains.

We synchronize the assertion too (row S6). An asynchronously asserted reset
would change the D pins of synchronous-reset flops at an arbitrary time in the
cycle, next to logic that keeps running. Take ``axi_aresetn`` falling in
mid-traffic just before an ``axi_clk`` edge. ``LANE_EN`` would fall inside
the setup window of the lanes' input registers, so some lanes could take the
disable a cycle before others, or go metastable. Synchronized, the reset
changes the register file on an ``axi_clk`` edge, like a write. The price is
three cycles of latency at each edge, and a reset that needs a running
clock.

The core reset reaches the top's logic three cycles after the pin. The lanes
see it two cycles later, five after the pin, through one ``lane_rst_n``
register a lane at the top and the lane's own input register, so a lane
ignores PCS input for two more cycles after the top is released. A lane must
lock again after a reset, so those cycles cost nothing.

*Resets* gives each reset's minimum length (16 cycles of its own clock) and
what a reset of one domain alone does. The length follows from what the
reset must clear:

* The pin is sampled by the first synchronizer flop, which can take one cycle
  more to see each edge, so the logic sees at least the pin's length less one
  cycle.
* The lanes see the core reset two cycles after the top. The aligner and the
  status capture must still be in reset when the lanes' port registers show
  their reset values, one cycle after the lanes enter reset. Otherwise the
  aligner could capture a stale ``aln_mf`` of a lane that is about to reset.
  That needs 2 + 1 = 3 cycles at the logic, or 4 at the pin.
* Every valid bit of the data path has its own reset, so no pipeline has to
  be flushed. The AXI4-Lite handshakes are cleared in one ``axi_clk`` cycle,
  and the core-domain event flags, which either reset clears, see an AXI
  reset for two core cycles.

So ``core_rst_n`` needs 4 core cycles and ``axi_aresetn`` 2 ``axi_clk``
cycles. The 16 cycles of *Resets* are four and eight times that, which
leaves room for repeater registers on the reset and loop paths.

A core reset alone clears the lanes, the aligner and the sequencer. The
register file keeps its contents, so once the reset ends, the lanes lock
again and the group restarts as after power-up. An AXI reset alone returns
every register to its reset value. The lanes then see themselves disabled,
and the members leave at the next boundary. ``OH_SPACING`` returns to 1023
at the same time, but the core keeps the spacing of the running group until
it has emptied, so the members leave cleanly (row F6).

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
and ``scan_en`` and ``test_mode`` are 1. The flow's SDC leaves ``scan_en``
and ``test_mode`` free, so that the shift paths behind the clock gates are
timed and get hold repair (row R11). The sign-off modes hold them by case
analysis.

Every flop is a scan flop except those of the reset synchronizers. Each clock
gate's SE pin is on ``scan_en``, so every gated clock runs in shift. ASAP7's
scan flop ``SDFHx1`` has only an inverted output, so the chains invert, and
synthesis keeps ``DFFHQx4`` out because it has no scan twin. A chain never
mixes clocks and never ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Flops a chain
   * - ``fgx_lane``
     - 2 (``core_clk``)
     - 3,338 at a depth of 320 (routed, release_1_2)
     - 1,669 and 1,669, budget 1,700
   * - ``fgx_top`` core
     - 2 (``core_clk``)
     - 2,972 (routed, release_1_2)
     - 1,486 and 1,486, budget 1,500
   * - ``fgx_top`` AXI
     - 1 (``axi_clk``)
     - 121 (routed, release_1_2)
     - 121

Release 1.1's chains held 1,668 and 1,669 in a lane and 1,468 and 1,469
in the top's core; release 1.2's RTL has more flops at both levels.

The plan's first budget of 1,500 flops a chain cannot hold in the lane. The
port plan fixes two chains a lane, and at a depth of 320 the lane holds
about 3,340 scan flops, 1,280 of them sync-header flops. The lane's budget
is therefore 1,700 flops a chain, with the two chains balanced within one
flop. A load then takes 1,700 shift cycles, 17 us at 100 MHz. A third chain
a lane would have cost the top eight more scan port pairs. The top keeps 1,500 a chain, and its core chains
meet it now that the aligner and the sequencer are written. The floorplan
checks hold each level to its budget (row F3). The top's ``scan_in[18:0]`` and ``scan_out[18:0]`` carry the
sixteen lane chains and the top's three (*Ports of fgx_top*). The macros are
neither in the chains nor tested by a memory test.


Floorplan
---------

Lane outline
~~~~~~~~~~~~

A lane starts at 54% utilization, counted with the cell area of the scan
netlist and the macros, because repair and the clock tree add 8 to 24% of
cell area later. The lane's floorplan script sums both areas, divides by
0.54, and picks the shape that makes the top 3:2.

The top is four lanes, three 12 um channels and the 14 um west band wide, and
two lanes, one channel, the 8 um south band and the 10 um north band high.
Each lane adds its core margin of 1.08 um on every side. For a lane core of
w x h the top is therefore 58.64 + 4w wide and 34.32 + 2h high, and 3:2
gives w = 0.75 h - 1.79.

At a depth of 320 the flow's netlist holds 2,135 um2 of cells after the scan
flops are swapped in, and the ten macros take 2,341 um2, so the core is
(2,135 + 2,341) / 0.54 = 8,290 um2. With w x h = 8,290 this gives
h = 106.33 um, which the script rounds up to 394 rows (106.38 um), and
w = 8,290 / 106.38 = 77.93 um, rounded up to 1,444 sites (77.976 um). With
its margins the lane is 80.136 x 108.540 um. These are the flow's figures
(``make lane-floorplan``), and the top's pin plan is generated for that
abstract. The outline follows the netlist, so it moves a little with every
synthesis.

Macros in the lane
~~~~~~~~~~~~~~~~~~

Each block's payload macros form a pair of columns that face each other
across a 14 um logic channel. All macro pins are on the left edge, on M4, so
the left column is placed MY and the right column R0, and both pin edges face
the channel. The channel holds the write-data fanout of that block, its depth
mux and read register, and room for about five hold buffers on each macro
input, since the macro asks for 50 ps of hold at every corner. The banks fill
the left column first, from south to north, so at 320 each block has three
macros in its left column and two in its right.

A pair is 2 x 8.36 + 14 = 30.72 um wide, and the two pairs with a 4 um gap
take 65.44 um, placed in the middle of the lane with the block-0 pair to the
west. That leaves about 6.3 um at each side of the 77.976 um core. The left
columns are three macros (84.1 um) high and the right columns two (56.1 um),
each centred on the lane's height, so there are 11.1 um above and below the
tall columns and 25.1 um above and below the short ones. The locator, the write
register and the sync-header flops lie south of the macros, near the PCS
pins. The tagger, the calendars and the output registers lie north of them,
near the client pins. The lane's floorplan check after detailed placement
(``make check-lane-floorplan``) passes utilization (56.4%), the macro keep-outs
and legality at this depth.

Top outline
~~~~~~~~~~~

Column k of the top holds lane 2k in the bottom row and lane 2k+1 above it.
PCS lanes enter on the south edge and client lanes leave on the north edge,
so each column is one vertical slice of the data flow. Lane 2k+1's PCS bus
crosses lane 2k on M7, and lane 2k's client bus crosses lane 2k+1 on M7.

The top's floorplan script reads the lane's abstract and lays the lanes out
between the bands. If the result is narrower than 3:2 it widens the west
band, and if it is lower it raises the north band, so the channels stay at
12 um.

.. list-table::
   :header-rows: 1

   * - Across (west to east)
     - um
     - Up (south to north)
     - um
   * - west band (register file, test ports)
     - 14.112
     - south band (PCS stage)
     - 8
   * - four lanes
     - 4 x 80.136 = 320.544
     - two lanes
     - 2 x 108.540 = 217.080
   * - three channels
     - 3 x 12 = 36
     - central channel
     - 12
   * -
     -
     - north band (client stage)
     - 10
   * - width
     - 370.656
     - height
     - 247.080

The lanes and channels give 370.544 um, and 1.5 x 247.080 = 370.620 um, so
the west band grows from 14 to 14.112 um, a whole number of sites. The top is
370.656 x 247.080 um (0.0916 mm2), which is what the top's floorplan log
reports (``make top-floorplan``). The east column of lanes is flush with the
die's east edge, which has no pins.

Columns 0 and 1 are placed R0 and columns 2 and 3 MY, so the lane's east
edge, which carries all of its control pins, faces the die's centre line in
every column. The aligner, the sequencer and the status capture sit around
the crossing of the central vertical and horizontal channels, because each of
them talks to all eight lanes. Only the AXI4-Lite slave, the configuration
registers, the reset synchronizers and the test ports stay in the west band,
and only the selected status word crosses to it (row F7). The longest top
segment runs from the west band to the pins of a lane in column 3, which face
the channel at 278 to 290 um. That is about 276 um across and at most about
55 um along a vertical channel from the nearest band or the central channel,
about 330 um, within the budget of 350 um below.

The lanes' own buses cannot all run straight. In column k the south edge
holds lane 2k's pins and then lane 2k+1's, each in half of the column, while
both lanes spread their PCS pins over their full width. The south band
turns both buses onto their pin positions, lane 2k+1's onto the M7 tracks
over lane 2k. At no point across the column does that take more than 133 of
the band's 291 horizontal tracks (M4 and M6 in 8 um). The north band does the
same for the client buses, with at most 182 of its 364 tracks in 10 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins and order
     - Layer
   * - lane
     - south
     - ``pcs_data`` block 0 under the block-0 macro pair and block 1 under
       the block-1 pair, bit 0 westmost, ``pcs_valid`` between them
     - M5
   * - lane
     - north
     - ``cli_*`` of block 0 over the block-0 pair and of block 1 over the
       block-1 pair, ``cli_valid`` between them
     - M5
   * - lane
     - east
     - every other pin, south to north: ``scan_in[0]``, ``lane_rst_n``,
       ``cfg_lane_en``, ``cfg_oh_spacing`` and the write side's ``sts_*``,
       ``scan_out[0]``, ``scan_en``, then ``aln_fill``, ``aln_wr``,
       ``aln_mf``, ``core_clk``, ``aln_read`` and ``aln_join`` at
       mid-height, ``test_mode``, ``scan_out[1]``, ``cfg_lane_id``,
       ``cfg_cal_arm`` and the read side's ``sts_*``, and ``scan_in[1]``
     - M4
   * - top
     - south
     - ``pcs_data`` and ``pcs_valid`` in lane order, lane 0 westmost, lane
       2k in the west half of column k and lane 2k+1 in the east half, bits
       in the order of the lane as placed (reversed under MY columns)
     - M5
   * - top
     - north
     - client lanes in order, client lane 0 westmost, ``cal_ca`` and
       ``cal_in_use`` at the central vertical channel
     - M5
   * - top
     - west
     - the bottom row's lane chains and the top's first core chain low, the
       AXI write channels, then ``axi_aresetn``, ``axi_clk``, ``core_clk``,
       ``core_rst_n``, ``scan_en``, ``test_mode`` and the AXI chain at the
       central channel, the AXI read channels, and the top row's lane chains
       and the second core chain high
     - M4

No lane pin sits on the lane's west edge, because under MY the west edge of
column 3 is the die's east boundary, where the top has no room to route (row
F8). Clock, reset, configuration, status and scan pins all sit on the east
edge beside ``aln_*``. The committed pin-order files give the exact
positions. The top's file is generated for the lane's abstract
(``make top-pin-plan``), and a CI script holds the placed design to the edges
and orders above.

Layers and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes route on M1 to M6, with their supply pins on M6. The top routes signals
on M1 to M7, and M8 and M9 carry power. In every 3.072 um of the top's width,
16 contiguous M7 tracks are obstructed for the block's full height, for a
neighbour's buses. M7 has a pitch of 0.064 um, so 3.072 um holds 48 tracks
and 16 of them are one third. The top's floorplan script places the
obstructions, 121 of them across the 370.656 um width, and no top wire or via
uses them.

Over a lane, M7 has 80.136 / 0.064 = 1,252 tracks, of which about 417 are
reserved. The top's M7 straps, a VDD and a VSS strap of 0.544 um in the free
part of every second period (6.144 um), take about 300 more. Pairs every
fourth period had left 2.24% of VDD drop at the top. The widest bus that
crosses a lane is a client bus of 181 wires, which uses about 34% of the
about 535 tracks left.

The global router treats its top layer as blocked over a block that
obstructs every layer below it, which left M7 over the lanes with half its
capacity and sent the spans up the channels on M3. The top's route stage
therefore gives the global router M8 as well, with no capacity, and routes
first in its resistance-aware mode, which puts the long nets on M7.
Detailed routing stops at M7. Over a lane no horizontal layer is free, so a
connection between the two sides of a lane in one row goes round it
through a band or the middle channel. The route stage puts a repeater at
both corners of that way round, so each leg runs along one channel or band
and every net's box holds its path. The incremental global router stopped
on a net whose box lay over a lane (GRT-0183) when the repair had put a
buffer in the channel beside it. The lane's abstract leaves a strip of
0.817 um free on M1 to M6 along its edge without pins, and the top
obstructs that strip too, since routes up the strip left vias within
spacing of the lane's obstruction. At the pin edge the lane's obstruction
reaches the edge itself, so the global-route cells that straddle it get no
M6 capacity: M6 jogs that the global router had planned there were shorted
into the lane. The ECO's incremental route keeps that rule. An M6-M7 via on
an M7 track within 59 nm of such an edge (its enclosure's half width and
M6's spacing) still reaches into the obstruction or within spacing of it
with its M6 enclosure, and the detailed router ended on such vias where
the guides led M7 along a lane's side edge. The global-route cells that
straddle a lane's side edge therefore get no M7 capacity (the two edges
at the die's edge excepted), in the route stage and the ECO's incremental
route alike, and the top's detailed route then ends clean. The ECO routes
the nets around any marker of its own route again in a new session, at
most twice.

The ECO runs three rounds on the routed top. The first splits slow clock
leaves, sets the lanes' clock lead, upsizes span drivers and repairs slew,
setup and hold; the later rounds change no clock. From the second round on,
a span that upsizing leaves over 272 ps at SS (320 ps less 15%) gets a
repeater at the middle of its longest segment. Each round routes again the
nets near what it changed, and the new wires add capacitance to spans that
run beside them: after the second round two unchanged spans read 22% and
41% more capacitance and 332.9 and 330.5 ps. The third round repairs what
the second round's extraction shows.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

A lane has M1 and M2 rails under the cell rows, M5 and M6 straps, and a macro
grid of M5 straps down to the macros' M4 rails. Its supply pins are its M6
straps. The top has its own rails and straps in the bands and channels, M7
straps of 0.544 um that land on the lanes' M6 pins, and M8 and M9 straps of
2 um every 6 um. The vias from M6 to M7 and from M8 to M9 use a widened cut pitch,
which the kit's via spacing rules need.

The static drop of 3% a rail is divided between the levels, since their
drops add. A lane may drop 1.0% below its M6 pins and the top 2.0% from the
bumps to the lanes' pins. The top is fed from M9 at bumps on a 40 um grid for
each rail. We estimate about 380 mW for the block at full rate. Each macro
draws about 3.6 mW, which is the gated clock energy above, its leakage, its
input pins and the specification's 2 mW, so the 80 macros draw about
290 mW. Each lane's logic adds about 9 mW and the top about 20 mW. That is
about 4.1 W/mm2 over 0.0916 mm2, or 6.6 mW and 9.5 mA at 0.7 V for each
40 x 40 um cell around a VDD bump.

For such a cell with an even load, fed at a point 2 um wide, the mesh drops
about 0.45 x I x R, where R is the sheet resistance of one rail's mesh (a
numerical solution of the sheet). M8 and M9 have 0.4 ohm a square in the
sign-off's extraction. With 1.6 um straps of each rail 8 um apart (VDD
and VSS alternating every 4 um), R is 0.4 x 8 / 1.6 = 2 ohm, and the drop is
0.45 x 9.5 mA x 2 ohm = 8.6 mV, or 1.2%. With the straps 20 um apart it would
be about 3% (row F5). The first layout with 1.6 um straps read 2.28% on VSS
in the die's north-east corner, where the current spreads sideways on M8
and M9, so the straps are now 2 um wide, the kit's widest, every 6 um
(R = 0.4 x 6 / 2 = 1.2 ohm). The sign-off feeds the grid at points on the M9 straps
across each bump's footprint, which lowers the drop further. All of these
figures rest on the typical-only macro view and on an activity estimate, and
they are measured by signoff at the first layout of each level.

The grid generator cuts the top's M5 straps at the lanes' 1 um halo and ends
each at the first rail that it crosses. The north band's first row starts
1.06 um above the lanes, so its lowest rail, a VSS rail at y = 238.14 um, is
crossed by no VSS strap: it is fed only along its own M1 and M2 from the
channels and the west band, and east of the last channel that is 80 um,
since the east column's lanes reach the die's edge. In release 1.1, whose
group starts with every lane, the client stage above the lanes draws about
twice the power in the sign-off workload, and that rail's east end read the
die's worst drop, 2.60% on VSS against 2.0% (run record patch_trial_1_1).
The flow's last stage at the top (``7_feed``) therefore adds rail feeds to
the routed top (``flow/lib/rail_feed.py``). Where an M5 strap stops one rail short of a
rail of its net, the strap's own via stack is repeated on that rail; where
the stack has no room, since the lanes' pin wires run north through the
halo, M3 jumpers with one VIA23 cut at each end tie the rail to the fed
rail of its net 0.54 um above, at least 0.54 um apart. A feed is added only
where each of its shapes keeps one routing pitch from every shape of
another net, so no signal wire moves.

Vt mix
~~~~~~

Flops and clock buffers are LVT. Synthesis and repair may use RVT and SLVT,
and SLVT is at most 35% of the cells of each level. A script of our own counts
the mix in the final netlist.


Timing budgets
--------------

Every figure here is at SS with the derates above, and is an estimate until
the placed timing of each level replaces it.

Lane read cycle
~~~~~~~~~~~~~~~

The read cycle from the macro clock to the read register is the lane's
tightest path. It rests on the macro's typical-only view.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - macro clock to data, 218 ps in the typical view, +10%
     - 240
   * - macro clock after the read register's clock (clock gate, tree)
     - 30
   * - wire from the macro pins across the channel
     - 60
   * - 5:1 depth mux on a one-hot select (AO222, AO22 and OR2, about
       95 ps, +5%)
     - 100
   * - read register setup
     - 28
   * - setup uncertainty
     - 27
   * - total, of 909
     - 485

Top segments
~~~~~~~~~~~~

A top segment runs from register to register across at most 350 um of
channel and M7 in one cycle. Repeaters stand only in the bands and channels,
never over a lane.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - flop clock to output, 99 ps, +5%
     - 104
   * - four repeaters (``BUFx4``) driving about 90 um of M7 each, 306 ps,
       +5%
     - 321
   * - wire RC of the four segments (12.5 ohm/um and 0.15 fF/um)
     - 30
   * - setup
     - 33
   * - setup uncertainty
     - 27
   * - total, of 909
     - 515

Lane ports
~~~~~~~~~~

Every lane port is registered next to its pin, so each top segment gets
nearly a full cycle. After an input pin the lane keeps 159 ps for a port
buffer, a short wire, the register's setup, the 27 ps of uncertainty and the
5% OCV between the port register and the mean clock arrival. Before an
output pin it keeps 200 ps for the register's clock to output and its
inverter, a port buffer into 10 fF, and the uncertainty. So the lane's SDC
gives every functional input an outside delay of 750 ps and every output
709 ps, from the mean clock arrival at its registers, and the top's path to
or from a lane pin has that much, well above the 515 ps that the longest
route needs. The functional inputs also get a minimum input delay of 20 ps,
because the top launches every lane input from a register. ``scan_en``,
``test_mode`` and the scan ports serve only the 10 ns shift and get 227 ps
outside the lane.

Hold is closed in the lane with 6 ps of extra margin, because flat timing
reads hold inside a hard macro a few picoseconds worse than the macro's own
run. The lane's timing views are written one corner to a session, from an SDC
without a driving cell on the ports, so that the top sees the clock to output
of the right corner.

The lane has 388 clock gates at a depth of 320 (first synthesis), most of
them one for each sync-header entry and calendar entry. Each is a branch that
the tree builder has to balance, and the skew at the port registers and the
hold repair it causes are measured by the flow at each clock tree.


Verification
------------

The interface specification and a reference model come before the RTL, and
the top-level testbench is written from the interface by someone other than
the RTL's authors. The lanes are tested where they stand, by the top's
bench.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 27e0a50, the last change to ``rtl/`` and
``sim/``. From there on a change to the RTL needs a reason from a report, a
review or a failing test, and CI runs coverage at both levels with the bench.
Release 1.1 changed the aligner (row M9) and release 1.2 the locator, the
deskew buffer, the tagger, the aligner and the status block (rows D1 to
D8), each after the runs that show the fault had failed on the RTL before.
At freeze the bench covers 100% of lines at both levels and 99.4% of branches
at the top (325 of 327) and 99.1% in the lane (216 of 218), against bars of
90% (``signoff run --only coverage``). The two branches never taken are the
test bypass of the reset synchronizer (``test_mode`` high) and the bank step
of the deskew buffer's multiframe pointer, which no bench run moves across a
bank boundary.

Reference model
~~~~~~~~~~~~~~~

The reference model (``model/fgx_model.py``) is a Python program written from
*Itzehoe-FGX interface*, at block level and at cycle level wherever the
interface states cycles. It covers the locator with its CRC-16, the
write-side realignment, the credits, joins, pauses, drains and refusals, the
tagging and the calendar handshake, and it holds a generator of FlexE-like
lane streams. The rules that the protocol models corrected can be switched
back one by one, so a case can be compared under both. Its 24 pytest
cases (lock and its loss on OMF errors, missed markers and loss of signal,
CRC errors, realignment, a skewed three-lane group, a calendar switch, the
calendar learned after block 2, PHY adds with and without a pause, a C change
without CA and the two latencies) run in about 10 s in ``make test-model``,
which is part of CI. The depth is a parameter of the model.

Protocol models
~~~~~~~~~~~~~~~

The CR/CA handshake and the alignment loop are model-checked in Rumur before
the sequencer and the aligner are written. ``make model`` translates each
model with ``rumur --threads 8 --value-type int16_t --deadlock-detection
stuck``, compiles the C with ``-O2 -mcx16``, and fails on an error, a
counterexample, or a run over 300 s. It runs outside CI. ``make
model-findings`` turns each corrected rule back to its earlier wording and
expects the counterexample again, nine runs in all. ``align_loop.m`` leaves
idle fields undefined to keep the state count down.

.. list-table::
   :header-rows: 1

   * - Model
     - Size and cuts
     - What it checks
   * - ``cal_switch.m``: far transmitter, sequencer and lanes, one overhead
       frame a step
     - 2 lanes (lane 0 always enabled, lane 1 added and removed), a
       multiframe of 3 frames of which 2 carry a slot, 3 calendar contents of
       which only one gives lane 1 slots, at most one fault a run (one CRC
       error or one C change without CA), CA reaches the far end after any
       delay. Left out: loss of lock of a member, the PHY map, the CA bit in
       the received overhead and the far end's receive direction.
     - CA only when every enabled member holds the requested calendar in full
       and every PHY it uses is an enabled member, the same at the far end's
       C change, every member switches at the same multiframe start, a member
       tags only from a calendar it has received, ``C_UNACKED`` exactly after
       an unacknowledged change, ``C_DISAGREE`` only after a bit error, every
       request completes, lane 1 can carry traffic, no stuck state
   * - ``align_loop.m``: aligner and lanes, one core cycle a step, with the
       register stages of *Fixed latencies*
     - 2 lanes, a depth of 11 with the margin of 8 (limit 3), a multiframe of
       16 entries, 0 to 3 entries of skew. Cut to finish in 5 minutes: lane 0
       is always enabled and never loses lock, relock takes 3 cycles, the
       write pipeline ahead of the buffer and the calendar are left out, and
       the progress check that every enabled lane with signal becomes a member
       again was dropped (it took 6.5 minutes). Only "a pause ends" is checked
       for progress.
     - no read of an unwritten entry, a joined multiframe start is never
       overwritten, every read in a cycle is of the same stream position in
       all members, a join reads a multiframe start, a draining member leaves
       only with all its entries read, no member overflows, a valid marker is
       released within 2 cycles, the group starts within 2 multiframes once
       every enabled lane has lock, a start from a stopped group takes every
       enabled lane that has signal and is within the tolerance, a pause
       ends, no stuck state

At this revision ``make model`` gives:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``cal_switch``
     - 247,915
     - 864,142
     - 5 s
     - no error
   * - ``align_loop``
     - 9,009,828
     - 76,702,521
     - 202 s
     - no error

Both ran with ``MODEL_THREADS=3``. Their nine counterexamples are rows M1
to M9 of the design review. The interface has taken every rule they proposed,
M9's since release 1.1. The models also needed rules
where the interface was silent, and the design keeps them:

.. list-table::
   :header-rows: 1

   * - Rule
     - Why
   * - The far end changes C no later than frame 30.
     - With one frame left, one CRC error delays one lane's switch by a
       multiframe and sets ``C_UNACKED``.
   * - A member votes CR from its join, with the CR recorded with its join
       until its first good frame.
     - The model takes the calendar in use instead. Both are safe at the
       level of frames.
   * - A disabled member counts until it leaves, and the CA condition ignores
       it.
     - It leaves at the next boundary, before any switch can land.
   * - A group whose last member leaves stops and restarts by the start rule.
     - Keeps the boundary count meaningful.
   * - ``sts_wr_on`` passes the same capture register as ``aln_wr``.
     - The aligner must never see the write side off before the last entry.
   * - The credit limit is checked in the first paused cycle.
     - Otherwise a member already at the limit overflows during the pause.
   * - A multiframe is longer than the depth plus the skew and the loop.
     - With shorter multiframes the model finds slips by one multiframe. It
       holds for every N (2,688 entries at N = 1).
   * - Relock takes at least two overhead frames.
     - A lane that relocked inside the 2-cycle join pipeline would load a
       newer multiframe start than the aligner counted.
   * - The far end trusts CA only after the receiving group has run for a
       multiframe.
     - The reset value of ``cal_ca`` reads as an acknowledgement of A.

Testbench runs
~~~~~~~~~~~~~~

Every run checks each delivered block against the lane streams that it sent,
the alignment of all members in every cycle, and the slot and client tags
against its own model of the tagger. The runs take the depth from a
``+depth`` argument, which defaults to 320 (row F11), and together they must
finish within the 40 s that the sign-off's bench allows.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - eight lanes valid every cycle, skews across the range, half the lanes
       with the multiframe start in block 1, a calendar learned in the first
       multiframe and switched with the handshake, throughput figures and
       the activity for power (R1, R4)
   * - ``test=phy_add_remove``
     - exit criterion E2 under full traffic with shortened spacing: adds
       through the handshake with the lane enabled before the calendar that
       uses it is acknowledged, removes at a boundary, added PHYs ahead of
       the group and 1, 10 and 200 entries behind it, a lane that goes silent
       before its removal, no client block lost or reordered (R2, R3, R5)
   * - ``test=valid_gaps``
     - PCS valid in five cycles of seven (71%) on every lane, each lane's
       gaps at its own phase, skews spread over 300 blocks (R1, R2)
   * - ``test=faults``
     - CRC errors, missed markers, a slip, loss of multiframe lock, three
       missed markers while words keep coming, the latest lane going silent,
       a late added PHY that loses its signal during the pause (R5, S3, S4)
   * - ``test=skew_limit``
     - two lanes the depth less 12 entries apart, overflow when the skew
       grows past the depth with the block count after it, a lane refused on
       its expired marker, and a start just beyond the limit (R6, S1)
   * - ``test=calendar``
     - a request that waits for a slot lost to a CRC error, one C copy
       outvoted, an acknowledged switch, a C change without a request
       (``C_UNACKED``), a change in frame 31 with one lane losing that frame
       (``C_DISAGREE``) (R7, S2, M4)
   * - ``test=protocol``
     - the model counterexamples: a group that starts on B with no request,
       a calendar rewritten just before its request, a new request right after
       a switch, a join while C changes in frame 0, and a pause for an
       expired lane while the only member loses its signal (M1, M2, M3, M4,
       M6, M8)
   * - ``test=resets``
     - an AXI reset in each cycle of a write, the core reset alone with a
       multiframe start right after it, the AXI reset alone in mid-traffic,
       both resets together, at the minimum length, and an access in the
       first cycle after each (S6, F6)
   * - ``test=group_restart``
     - eight lanes at skews from 0 to 275 entries enabled together from idle,
       then a core reset under full traffic and a restart: every lane joins
       with the group's first read, all deliver the same overhead block in
       the same cycle, and no client block is lost after the start (M9)
   * - ``test=group_refused``
     - the same start with one lane 330 entries behind, beyond the
       tolerance: the others start together at the first marker's expiry and
       the far lane never joins (M9)
   * - ``test=group_no_mf_start``
     - the same start with one lane that has frame lock and no multiframe
       start: it holds the others no longer than the first marker's expiry
       (M9)
   * - ``test=axi``
     - every register, W1C, byte strobes, unmapped addresses, AW before W
       and W before AW, held responses, a read and a write of one register
       in the same cycle

``make check-directed`` adds twelve directed runs. Ten of them cover rows D1
to D8: a loss of signal that returns a frame out of step, OMF bit errors
before multiframe lock, slips of one frame and of 52 blocks, streams that
start in frame 31, a restarted write side, a W1C clear at an event's edge, a
disable that meets a join, and the tags after a frame is learned.

In the other two, four lanes run within 20 words of each other, the group
empties on a disable, and in frame 18 lane 3's PCS sends its last 168
blocks again (``lock_frame_repeat``) or skips 168 blocks
(``lock_frame_skip_bad_crc``) with valid high. All four lanes are enabled
again at once. Lane 3's count is then a whole frame off. After the repeat it
counts the far end's frame 31 as frame 0. After the skip it counts frame 1,
and the frame 0 before it has one bit of its CRC field inverted, because a
good frame there would drop multiframe lock by its OMF alone. Neither frame
is a multiframe start, so lane 3 must start its write side only at a frame
0 that the OMF confirms, and then join in step with the others within four
multiframes or be refused. After the skip a refusal is the expected outcome,
because the group then starts on lane 2's expiring marker and lane 3 is a
frame ahead of it. The run answers a refusal with a restart of the group,
after which all four lanes must start together.

All twelve count for coverage and mutants as an extra bench, but not at a
release, since the sign-off's list holds twelve runs.

Cases that the review table lists as planned are not in the bench yet: a
start with a lane beyond the tolerance (the earlier lane runs, the other is
refused) and with a lane without signal (M7), a refusal retried by
rewriting ``LANE_EN`` (M5), a C bit error in the block that a join reads
(F2), and the silent-member stall at 276 entries of skew (S5).

Figures
~~~~~~~

The bench prints four figures, which the specification's limits bound:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Bound
   * - ``group_blocks_per_cycle``
     - ``test=workload``, after alignment
     - at least 16
   * - ``lane_blocks_per_cycle``
     - ``test=workload``, the lowest lane
     - at least 2
   * - ``release_to_data_cycles``
     - every run, the largest value
     - at most 5
   * - ``marker_to_release_cycles``
     - every run, the largest value
     - at most 6

Both latencies are defined at the lane ports (*Itzehoe-FGX interface*,
Fixed latencies), which lie inside the top. The sign-off's bench may not
reach inside the design, so in the sign-off's runs the bench sees only the
top's ports. ``make check-latency`` runs the first nine runs with the lanes'
ports bound into the bench (``+lane_ports``) and measures each latency where
it is defined. Every lane stays an instance of ``fgx_lane`` in every
netlist, so the bound ports are the same on RTL and on gates
(``LATENCY_NETLIST`` names the top's netlist, whose lanes are simulated as
their RTL).

Release to data is measured on every read. For each lane the bench queues
the cycle of every ``aln_read`` at the lane's port, and each ``cli_valid``
at that port takes the oldest of them. A read whose data has not appeared
within 32 cycles fails the run.

Marker to release is measured where a release waits for an entry. For each
lane the bench queues the cycle in which each entry was reported at the
lane's port (``aln_wr``, with ``aln_mf`` for a multiframe start), counting
from the latest multiframe start while the lane is not a member. A join
takes the multiframe-start entry and every other read the next entry. The
first read after a cycle without reads was held by the newest entry it
reads, and the figure is the number of cycles from that entry's report to
the read. The group start on the last lane's marker, the end of a pause for
a late lane and a member out of credit under valid gaps are all measured in
this way. For example, in ``test=group_enable`` the last marker, lane 1's,
is reported in cycle 6146, all eight lanes join with the read in cycle
6148, and the first ``cli_valid`` leaves five cycles after that read.

A release that waits for something other than an entry is not free of
contention, and it is left out. Two such cases are the leave of a member
whose write side has stopped (any lane that leaves in the cycle of the
release) and the refusal of a late lane. The runs switch the measurement off
around the cases they set up for this: the leaves and the refused lane in
``test=faults``, the silent latest lane and the start at a marker's expiry
with the lane beyond reach in ``test=skew_limit``, the lane that goes silent
as a member in ``test=axi``, the expired lane in ``test=protocol``, and the
starts at a marker's expiry in ``test=group_refused`` and
``test=group_no_mf_start``.

The bench also measures the sum of the two at the top's ports. It takes the
interval from the word that completes the latest lane's entry at
``pcs_data`` to that entry's data at ``client_block``, less the register
stages outside the two latencies (1 for the PCS stage, 4 for the lane's
write side, 1 for the client stage). With the lane ports bound in, every
resumption of data at the top's ports must equal the two parts of its
release at the lane ports, or the run fails. A figure over its bound fails
the run, and so does a sum over 11.

In the sign-off's runs the bench reports ``marker_to_release_cycles`` as the
sum less 5 and ``release_to_data_cycles`` as the sum less 2, the other
part's designed value. Those figures alone cannot tell a design that is late
in one part and early in the other from the designed one, and only ``make
check-latency`` shows the split. ``make check-latency-case`` runs
``test=workload`` twice with a lane port seen a cycle late. With the data
late (``+data_probe_delay=1``), release to data reads 6 and the sums
disagree. With the reports late as well (``+report_probe_delay=1``), marker
to release reads 1 and release to data 6, and the sum stays 7. Both runs
must fail on release to data, and the second must not fail on the sums.
We also tried a copy of the RTL, not kept, in which the aligner's capture
registers are bypassed and the lane's client outputs take one more register,
so that marker to release is 1 and release to data 6. All nine of the
sign-off's runs pass on it with figures 2 and 5, and all nine runs of ``make
check-latency`` fail on release to data of 6 cycles.

With the corrected group start, ``make check-latency`` gives on the RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Releases measured
     - Reads
     - Marker to release
     - Release to data
     - Sum at the top's ports
   * - ``test=workload``
     - 1
     - 13,080
     - 2
     - 5
     - 7
   * - ``test=phy_add_remove`` (E2)
     - 2
     - 90,139
     - 2
     - 5
     - 7
   * - ``test=valid_gaps``
     - 211
     - 8,376
     - 2
     - 5
     - 7
   * - ``test=faults``
     - 1
     - 30,681
     - 2
     - 5
     - 7
   * - ``test=skew_limit``
     - 4
     - 18,777
     - 2
     - 5
     - 7
   * - ``test=calendar``
     - 1
     - 43,972
     - 2
     - 5
     - 7
   * - ``test=resets``
     - 2
     - 26,605
     - 2
     - 5
     - 7
   * - ``test=axi``
     - 1
     - 708
     - 2
     - 5
     - 7
   * - ``test=protocol``
     - 3
     - 16,536
     - 2
     - 5
     - 7

``make check-group-start`` runs the four group-start runs (the three of the
sign-off's list and ``test=group_enable``, the first half of
``test=group_restart`` alone) with the lanes' ports bound in. There it also
checks that every lane that must join does so with the group's first read,
and that the read comes within 6 cycles of the last marker or of the first
marker's expiry. ``make check-latency-gates`` runs the nine runs on the
top's final netlist in ``make signoff``, and the sign-off's runs print the
figures from the sum (7 in every run).

Sign-off and our own scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff`` judges each level against its locked limits (exit criterion E1).
Our own scripts cover what it does not measure: the floorplan and scan check
in CI (utilization, channel widths, keep-outs, pin edges and orders, macro
orientation, routing layers, the M7 reservation, chains), the search for the
withdrawn shape (E3), a scan shift simulation through every chain, a
four-state reset simulation of the final netlists (below), flat timing of
the whole block at each corner, the Vt count, and the two
fixed latencies at the lane ports (``make check-latency``, *Figures*). A
check that cannot run fails.

The four-state reset simulation starts with every register unknown. At the
top it runs both resets from power-up with idle PCS input and then, with
traffic on all eight lanes and the group running, the AXI reset alone, the
core reset alone and both resets together. After both resets the lanes are
enabled again and the PCS words start again, so that the group restarts. The
lane runs its own reset from power-up and under traffic. Each AXI reset
falls while the master holds a read and a write response, and an AXI read
and write are offered in the first cycle after it. PCS words keep arriving
through every core reset, and the group must start again on them. The
restart is due by an exact edge, which the bench derives from each lane's
stream position when its locator starts to search: the first marker is
confirmed a frame later, multiframe lock comes at the CRC check of the next
frame 0 that follows a good frame, the write side starts a multiframe after
that, and the group waits
for its latest lane and then for the pipeline (13 cycles at the top, 10 at
the lane). No control
output may ever be unknown, and every control output of a reset's clock
domain must be 0 from the fourth edge after the pin falls until the third
edge after it rises (the second and the first at the lane).

Data outputs may be unknown behind a low valid, but never behind a high one.
In every case, each bit of a client lane's block, client number and slot is
judged in every cycle where its ``client_valid`` bit is 1, the AXI read data
and response where ``s_axi_rvalid`` is 1 and the write response where
``s_axi_bvalid`` is 1. At the lane, ``cli_block``, ``cli_client`` and
``cli_slot`` are judged where ``cli_valid`` is 1. A case whose traffic
should raise a valid fails if it never does. The status outputs (``aln_*``,
``sts_*``, ``cal_ca``, ``cal_in_use``) fall under the control rule above.
