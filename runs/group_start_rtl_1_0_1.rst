group_start_rtl_1_0_1: the group-start runs on release 1.0.1's RTL
==================================================================

After a core reset, or when the lanes are enabled together, each lane
reaches its multiframe start at its own skew. The specification's normal
case (Itzehoe-FGX specification, Group start) has every enabled lane lock
and join with the group's first read, and the clients must lose no block.
The aligner of release 1.0.1 instead waits only for lanes whose write side
already runs (Itzehoe-FGX interface, Group aligner), and a write side starts
only at its own lane's multiframe start. So the group starts with the first
lane alone, and every later lane is added a group multiframe later. We wrote
four runs of the top's bench that hold the RTL to the specification's case,
and ran them on release 1.0.1's RTL (4c227eb) with the bench of d38ed07::

   make check-group-start LATENCY_JOBS=3

The target builds the latency bench (the top's bench with the lanes' ports
bound in) and runs each case with ``+lane_ports +period_ns=0.909``. The
runs are not in the sign-off's list of runs, nor in ``ci`` or ``signoff``.

The cases
---------

Every run has eight lanes at full rate (PCS valid in every cycle), N = 1,
and the bench's depth of 320. The skews are spread over the tolerance of
275 entries, with lane 2 first and lane 1 at the tolerance's edge. An odd
skew puts the multiframe start in block 1, so its entry is completed one
word later.

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Skew (blocks)
     - 235
     - 550
     - 0
     - 392
     - 79
     - 471
     - 315
     - 156
   * - Marker at the lane port after lane 2's (cycles)
     - 118
     - 275
     - 0
     - 196
     - 40
     - 236
     - 158
     - 78

The marker delays were read at the lane ports in ``group_enable`` on the
corrected copy of the RTL described below, and are the same in the bad-input
run of ``group_no_mf_start`` (lane 6 has no marker).

.. list-table::
   :header-rows: 1

   * - Run
     - Set-up
     - Lanes that must join with the first read
   * - ``group_restart``
     - the eight lanes in the group, then a core reset of 16 cycles under
       traffic, ending about 430 cycles before lane 2's next multiframe
       start, so that every lane has frame lock again before the first marker
     - all eight
   * - ``group_enable``
     - the lanes locked and disabled through their first multiframe start,
       then one ``LANE_EN`` write of 0xFF about 400 cycles before lane 2's
       next multiframe start
     - all eight
   * - ``group_refused``
     - as ``group_enable``, with lane 5 at 660 blocks (330 entries), beyond
       the tolerance and the markers' reach
     - all but lane 5, which must never join
   * - ``group_no_mf_start``
     - as ``group_enable``, with lane 6's OMF held at 0, so that it has frame
       lock and never a multiframe start
     - all but lane 6, which cannot join

Each run judges the start at the lane ports and at the top's ports:

* every expected lane joins (``aln_join`` with ``aln_read``) in the cycle of
  the group's first read, and an excluded lane never joins;
* the first read comes within 6 cycles of the report that allows the start,
  which is the marker of the last lane that the run waits for (all eight,
  each with frame lock), or the entry at which the earliest valid marker
  reaches 311 entries (``DESKEW_DEPTH - 9``), whichever comes first;
* every expected lane delivers the same multiframe start in the same cycle
  at ``client_block``, and a lane whose first block comes later has lost the
  blocks between;
* the scoreboard's own checks of data, order, alignment and tags, the
  status registers at the end, and both latencies at the lane ports with the
  measurement of ``make check-latency``.

In ``group_refused`` and ``group_no_mf_start`` the start waits for a
marker's expiry and not for an entry, so marker to release is not taken
there and the 6-cycle bound on the expiry stands in for it. Before the
enable, the runs read every disabled lane's frame and multiframe lock (frame
lock alone for lane 6). A run in which the group never starts, or which
delivers no block after the start, fails.

Results
-------

All four runs fail, each on its first judgement::

   FAIL group-start group_restart: BENCH FAIL cycle 5874: group_restart: lane 0 did not join with the group's first read in cycle 5873, lanes 00000100 joined, its marker not yet reported
   FAIL group-start group_enable: BENCH FAIL cycle 3186: group_enable: lane 0 did not join with the group's first read in cycle 3185, lanes 00000100 joined, its marker not yet reported
   FAIL group-start group_refused: BENCH FAIL cycle 3186: group_refused: lane 0 did not join with the group's first read in cycle 3185, lanes 00000100 joined, its marker not yet reported
   FAIL group-start group_no_mf_start: BENCH FAIL cycle 3186: group_no_mf_start: lane 0 did not join with the group's first read in cycle 3185, lanes 00000100 joined, its marker not yet reported

The first lines of the other two judgements in ``group_enable``::

   BENCH FAIL cycle 3210: group_enable: lane 0 delivered nothing in cycle 3191, in which the group delivered its first block, transmitter block 10752
   BENCH FAIL cycle 6155: group_enable: lane 0 delivered its first block, transmitter block 16128, in cycle 6154, so its 5376 blocks from the group's first block 10752 on were lost

.. list-table::
   :header-rows: 1

   * - Run
     - First read (lanes)
     - Other lanes join
     - Failures
     - Marker to release
     - Release to data
   * - ``group_restart``
     - cycle 5873 (lane 2), 2 cycles after its marker
     - cycle 8836, 2,963 cycles later
     - 21
     - 2
     - 5
   * - ``group_enable``
     - cycle 3185 (lane 2), 2 cycles after its marker
     - cycle 6148, 2,963 cycles later
     - 21
     - 2
     - 5
   * - ``group_refused``
     - cycle 3185 (lane 2), 2 cycles after its marker
     - cycle 6184, 2,999 cycles later, lane 5 refused
     - 18
     - not taken
     - 5
   * - ``group_no_mf_start``
     - cycle 3185 (lane 2), 2 cycles after its marker
     - cycle 6148, 2,963 cycles later
     - 18
     - 2
     - 5

Every failure is one of the three start judgements, once for each lane that
started late (7 lanes in the first two runs, 6 in the others). The logs
show the fault as described. Lane 2's marker reaches the aligner while no
other lane's write side runs, so the group starts with lane 2 alone. At the
next group boundary, 2,688 reads later, the other lanes are late, and the
aligner pauses until lane 1, the latest, reports its marker 275 cycles
later. Each of them then joins with the boundary read and has lost the
5,376 blocks of the first multiframe. In ``group_refused`` the pause ends
after 311 cycles, when lane 2's credits reach the limit, with lane 5 refused
(``GROUP_STATUS`` 0x202001DF) and the six others joined. Lane 6 of
``group_no_mf_start`` never holds the group. Nothing else failed, with no
overflow, no status or tag error, and both latencies within their bounds
wherever they were taken.

Each judgement seen failing
---------------------------

The first and third judgements fail on this RTL as shown above. The others
were made to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Judgement
     - Bad input
     - First line
   * - start within 6 cycles of the marker's expiry
     - ``group_no_mf_start +start_probe_delay=400``: the bench sees every
       read and join 400 cycles late
     - ``no read by cycle 3499, 6 cycles after lane 2's marker of cycle 3183
       reached 311 entries in cycle 3493``
   * - no block lost after the start
     - ``group_enable +lose_word_lane=2``: one word of lane 2 is kept as sent
       but not driven, 200 cycles after the start
     - ``lane 2: delivered 29200001a1a2bd21e 19200001a1b002bd3, expected
       blocks 6680 and 6681 of its stream: ...``
   * - an excluded lane never joins
     - ``group_refused +refused_entries=200``: lane 5 within the tolerance
     - ``lane 5 joined the group in cycle 6154, expected to stay out``
   * - release to data at most 5
     - ``group_enable +data_probe_delay=1``
     - ``lane 2: release to data 6 cycles from the read in cycle 3185,
       bound 5``
   * - marker to release at most 6
     - a copy of the bench, not kept, with the bound set to 1
     - ``marker to release 2 cycles, from lane 2's report in cycle 3183 to
       the read in cycle 3185, bound 6`` (the text keeps the real bound)

We also ran the four cases on a copy of the RTL, not kept, whose group start
waits for every enabled lane with frame lock and no loss of signal as well,
bounded by the existing expiry rule. All four pass there. Every lane joins
with the first read in cycle 3460, 2 cycles after lane 1's marker, in the
first two runs, and the seven lanes join in cycle 3495 in the other two,
2 cycles after lane 2's marker reached 311 entries. On that copy two of the
nine existing runs fail. ``skew_limit`` reads a marker to release of 153
cycles in cycle 5318, at a release that follows no new entry, and its last
step expects lane 0 to start alone. ``axi`` fails on a port sum of 31
cycles. We did not trace either further. This is a note for the
correction, and says nothing about the rule it will take.

The nine runs of ``make check-latency`` pass with the new bench, with the
same figures as before, and each of them prints the same lines as with the
bench of 4c227eb, with and without ``+lane_ports``. ``make
check-latency-case`` passes too.

Not checked
-----------

These runs use full traffic, N = 1 and a depth of 320 only, and the RTL
only, not a netlist. The restart is judged, not the start at bring-up
before it. The reset ends well before the first multiframe start, so a
lane still searching for frame lock at the first marker is not covered, and
neither is a lane beyond the tolerance but within the markers' reach (276 to
310 entries), which would join. A lane that loses lock or signal while the
group waits for it, an AXI reset during the wait, a PHY add during the
start, and a refused lane retried by a ``LANE_EN`` write are not in these
runs. Marker to release is not measured in ``group_refused`` and
``group_no_mf_start``.
