directed_cases_rtl_1_1: the directed cases on release 1.1's RTL
================================================================

Nine directed runs of the top's bench hold the RTL to the rules of the
Itzehoe-FGX interface where release 1.1 breaks them: the locks after a loss
of signal, one OMF bit error before multiframe lock, a missing multiframe
marker, the calendar at a join right after frame lock, a marker from an
earlier run of the write side, a W1C clear at the edge of an event, a
disable that meets a join, and the client tags right after a frame is
learned. We ran them on release 1.1's RTL (fcdb658, whose RTL is that of
the commit that adds the runs)::

   make check-directed LATENCY_JOBS=4

The target builds the latency bench (the top's bench with the lanes' ports
bound in) and runs each case with ``+lane_ports +period_ns=0.909``, at
N = 1 and depth 320. The runs are not in the sign-off's list of runs, which
holds twelve at most.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - What it checks
   * - ``lock_los_rejoin``
     - lane 2 without valid for 2,604 cycles, its stream 5,208 blocks on when
       valid returns; lane 5 likewise with 5,544 blocks
     - each lane rejoins at a multiframe start, aligned with the others
   * - ``lock_omf_error_a``, ``lock_omf_error_b``
     - four lanes from frame 2, lane 2's OMF flipped in frame 11 (0 to 1) or
       in frame 31 (1 to 0), its CRC failing
     - lane 2 joins at a multiframe start, aligned with the others
   * - ``lock_missing_marker``
     - lane 5 disabled and enabled again, then a 52-block slip just after its
       frame-31 marker with valid high
     - lane 5 joins only at a real multiframe start
   * - ``lock_calendar_at_start``
     - far end on calendar B, eight lanes whose streams start in frame 31
     - the join takes calendar B, and the tags follow B
   * - ``join_stale_marker``
     - lane 3 leaves just after its multiframe-start entry, the group
       empties and restarts, lane 3's write side restarts in block 1 and its
       PCS pauses ten cycles three words later
     - no read reaches an entry that the current run did not write, and a
       join follows the new ``aln_mf``
   * - ``event_clear_edge``
     - a W1C write of ``LANE_EVENT`` bit 0 swept over the edges around a CRC
       error's event
     - an event at or after the register write stays set
   * - ``join_disable_race``
     - a ``LANE_EN`` write that clears an added lane's bit, swept from two
       cycles before to three after the aligner's join decision
     - the lane either does not join, or joins, keeps writing and leaves at
       the next boundary
   * - ``tag_after_learn``
     - eight lanes joining together
     - every data block of slot f after block 2 of frame f carries the
       learned client

Every run fails on release 1.1's RTL. The first line of each::

   FAIL directed lock_los_rejoin: BENCH FAIL cycle 5913: lane 2 joined at transmitter block 15960, not a multiframe start
   FAIL directed lock_omf_error_a: BENCH FAIL cycle 1363: lane 2 joined at transmitter block 7392, not a multiframe start
   FAIL directed lock_omf_error_b: BENCH FAIL cycle 2730: lane 2 joined at transmitter block 10584, not a multiframe start
   FAIL directed lock_missing_marker: BENCH FAIL cycle 8573: lane 5 joined at transmitter block 21556, not a multiframe start
   FAIL directed lock_calendar_at_start: BENCH FAIL cycle 393: client lane 0: slot 0 client 0900, expected slot 0 client 1e00
   FAIL directed join_stale_marker: BENCH FAIL cycle 8580: lane 3 was read in cycle 8579 with no entry reported at its port
   FAIL directed event_clear_edge: BENCH FAIL cycle 2711: LANE_EVENT[0] bit 0 reads 0 after a W1C register write on edge 2701: the CRC error of frame 26 (block 2 is far-end block 9786) set it on edge 2701, at or after the write, and a clear never loses an event
   FAIL directed join_disable_race: BENCH FAIL cycle 8641: lane 5: LANE_STATUS = 003f0203 reads member 1 and write on 0, 14 cycles after the boundary read decided in cycle 8627 with its LANE_EN bit cleared on edge 8627: a member keeps writing until it leaves
   FAIL directed tag_after_learn: BENCH FAIL cycle 3488: client lane 1: far-end block 10795 (slot 0) left in cycle 3487 with client ffff, 1 blocks after block 2 of frame 0 was read with a good CRC: every block of slot 0 after it carries the learned client 1400

Further lines name the rule each time: ``lock_los_rejoin`` shows lane 2
delivering far-end block 15960 (frame 31, block 0) while the others deliver
16128, ``lock_calendar_at_start`` shows ``cal_in_use`` at calendar A while
the far end sends C = 1, and ``tag_after_learn`` fails on slot 0 beside
block 2 of frame 0 and on slots 1 to 4 in the first multiframe.

With the same bench, the nine runs of ``make check-latency`` and the four
of ``make check-group-start`` still pass on release 1.1's RTL.

On the mended RTL (ffda45a) the nine runs pass. Its first mutants run at
the top left six survivors in the new locator and buffer terms (the
multiframe lock taken without frame lock, the drop on a good frame's OMF, a
frame counted good without its CRC, and the disable of a lane that is not a
member). A tenth run, ``lock_frame_slip`` (lanes 4 to 7 slip exactly one
frame with valid high, so the count is a frame off and only a good frame's
OMF shows it), and checks added to ``lock_omf_error_a`` and ``_b`` (eight
lanes, no lock-lost event on any) and to ``join_disable_race`` and
``join_stale_marker`` (a disabled lane that is not a member reads write on
0) catch all six, each shown on a hand-made copy of its mutant; the runs
also count for the sign-off's coverage and mutants as an extra bench, and
the top's mutants then read 30 of 30 and 20 of 20 with no survivor.
``lock_frame_slip`` fails on release 1.1's RTL too, whose lanes keep both
locks after the slip::

   BENCH FAIL cycle 10728: lane 4 is still a member 5376 cycles after its one-frame slip

Not covered: the runs use N = 1 and depth 320 only. In ``lock_los_rejoin``
the 5,544-block case is driven on lane 5 rather than on lane 2, because a
second loss on lane 2 would undo the first one's offset on release 1.1's
RTL. ``join_disable_race`` pauses every lane for one word to reach the even
offsets of its sweep.
