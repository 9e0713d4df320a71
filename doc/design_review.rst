Itzehoe-FGX design review
=========================

Each fault found in the design is kept here as one row with the failing
case, how bad it is, what was done about it, where the fix stands and the
run that covers it. Rows R1 to R12 come from the plan review and rows S1 to
S6 from the second plan review. Rows M1 to M9 are the counterexamples of the
two Rumur protocol models, ``cal_switch.m`` and ``align_loop.m``. Rows F1 to
F14 were found while the specification was written and revised, the last
four when the deskew depth was set to 320 and the protocol rules changed.
Rows D1 to D9 were found by directed simulation of the top at its ports,
at depths 320 and 192, after release 1.1.

A high fault loses, corrupts or stalls client data, a medium one misses a
target or a budget, and a low one makes a document wrong or leaves an
operator without a clue. The status says where the fix stands: in the
interface (whose rules are binding on the RTL and the bench), in the RTL, in
the flow, or still open. "Planned" in the last column marks a bench case
that the testbench does not contain yet. For a model row, ``make
model-findings`` turns the named rule back and must find the counterexample
again, and ``make model`` must pass with the rule in place.

Sections in italics refer to *Itzehoe-FGX interface* and, where the row
says so, to *Itzehoe-FGX specification*.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 10 18

   * - Row
     - Severity
     - Failing case
     - Fix, or the reason for none
     - Status
     - Covered by
   * - R1
     - high
     - With the half-word realignment on the read side, a lane whose
       multiframe start is in block 1 needs the next entry in the same
       read. With gaps in the reads (PCS valid about 71%) it delivers the
       overhead block one word later than the other lanes.
     - Realign on the write side. Such a lane holds one block back and
       writes {block 1, next block 0}, so one read returns an aligned pair.
     - fixed in the interface and the lane RTL
     - ``test=workload``, ``test=valid_gaps`` (half the lanes start in
       block 1, alignment checked in every cycle)
   * - R2
     - high
     - A lane joins with one entry in its buffer and then sees a PCS gap of
       4 cycles. The reads reach entries that were never written, and stale
       blocks leave with valid set. The first release has the same hole.
     - Credit-based aligner. Each lane reports every entry after its write,
       and the aligner reads only when every member has a credit.
     - fixed in the interface, aligner RTL not written
     - ``align_loop.m`` (no read of an unwritten entry),
       ``test=phy_add_remove``, ``test=valid_gaps``
   * - R3
     - high
     - An added PHY 10 to 20 entries later than the latest lane is refused
       at every multiframe, because its skew never changes. A larger target
       depth to admit it breaks the 6-cycle bound.
     - The aligner pauses just before the group's next boundary until the
       late PHY's marker arrives and then releases all lanes within 6
       cycles. It refuses only when the pause must end (*Group aligner*).
     - fixed in the interface, aligner RTL not written
     - ``align_loop.m`` (release within 2 cycles), ``test=phy_add_remove``
       (added PHYs 1, 10 and 200 entries behind),
       ``marker_to_release_cycles``
   * - R4
     - high
     - With an availability threshold the last lane needs about 7 entries
       before it reports, so the release comes 11 or more cycles after its
       marker.
     - Credits count from a lane's first entry, so the release trails
       ``aln_mf`` by the loop alone (2 cycles).
     - fixed in the interface, aligner RTL not written
     - ``test=workload``, ``test=phy_add_remove``, ``test=valid_gaps``,
       ``marker_to_release_cycles``
   * - R5
     - high
     - A lane whose PCS goes silent keeps lock and stalls the group, and the
       other lanes overflow in about 250 cycles. Dropping the lane at once
       would throw away its buffered blocks.
     - Loss of signal after 32 idle cycles. A lane that loses lock or signal
       drains its credits and then leaves. A lane disabled by register
       leaves at a group multiframe boundary.
     - fixed in the interface
     - ``test=faults`` (the latest lane goes silent),
       ``test=phy_add_remove`` (a lane silenced before its removal)
   * - R6
     - high
     - Two lanes 256 entries apart at full rate: the early lane needs about
       263 entries and loses every block, so 328 ns at 256 entries cannot
       hold.
     - Tolerance is (``DESKEW_DEPTH`` - margin) x 1.28 ns with a margin of
       44 entries (specification, Skew tolerance). At the chosen depth of 320
       that is 276 entries, 353 ns. A lane declares overflow before an
       overwrite, and its output after that is defined.
     - fixed, depth 320 meets 328 ns
     - ``test=skew_limit`` (overflow status, block count after it)
   * - R7
     - high
     - The far end flips C without CA. With the switch armed only by CA the
       lanes stay on calendar A and tag calendar B's slots with A's
       clients.
     - Each lane's tagger follows C on its own read side, and CA only
       acknowledges. An unacknowledged change sets ``C_UNACKED``, and lanes
       that disagree set ``C_DISAGREE``.
     - fixed in the interface
     - ``cal_switch.m``, ``test=calendar`` (C change without a request)
   * - R8
     - high
     - The macro's Liberty charges 1.345 pJ a clock edge, about 5.9 mW a
       macro with free-running clocks before the specification's 2 mW is
       added. The IR split would rest on a third of the real current.
     - A clock gate on each macro's ``rclk`` and ``wclk``, enabled by its
       bank's access. The split is checked against the measured power.
     - fixed in the RTL, measured at the first layout
     - signoff power and ir on both levels with the workload's activity
       (not run yet)
   * - R9
     - medium
     - Depths of 192 and 320 have no floorplan. An entry costs only about
       10 cells, so choosing the depth by cell count barely moves the
       count.
     - The lane's floorplan script derives the macro arrangement from
       ``DESKEW_DEPTH``. The first synthesis gave 9,852, 10,936 and 11,807
       cells at 192, 256 and 320 (about 15 cells an entry). The depth is
       320 and the planned lane size is corrected to about 12,000 cells.
     - fixed
     - ``make synth-study``, CI floorplan check at 192 and 320
       (``make ci-flow``)
   * - R10
     - medium
     - The lane's 54% was computed with the cell area after repair, so the
       real start would be 47 to 50%.
     - The outline is sized at 54% from the scan netlist's cell area and the
       macros.
     - fixed in the flow
     - CI floorplan check (56.4% after detailed placement at 320),
       ``signoff run --early``
   * - R11
     - medium
     - With ``scan_en`` held at 1 in the flow's shift SDC, the timer leaves
       the flops behind the clock gates untimed, so the flow repairs no
       shift hold there while signoff checks it.
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, and the
       sign-off modes hold them by case analysis.
     - fixed in the constraints
     - signoff timing in mode ``shift`` at FF (not run yet)
   * - R12
     - medium
     - The longest top segment is about 340 um (west band to column 3), not
       230 um.
     - Budget of 350 um with repeaters in the bands and channels, about
       515 ps of 909 at SS. At 320 entries the segment is about 330 um
       (specification, Top outline).
     - fixed in the specification
     - placed timing of the top at SS, flat timing (not run yet)
   * - S1
     - high
     - An added PHY that is ahead of the group's read point by more than the
       depth has its multiframe-start entry overwritten before the
       boundary. Joining on it delivers other blocks in place of the
       overhead.
     - The aligner counts the entries since each non-member's marker and
       voids the marker at ``DESKEW_DEPTH - 8`` (*Group aligner*).
     - fixed in the interface, aligner RTL not written
     - ``align_loop.m`` (a joined multiframe start is not overwritten),
       ``test=skew_limit`` (a lane refused on its expired marker)
   * - S2
     - high
     - The multiframe-start block carries one C copy, so a majority taken
       there is a single bit, and one bit error switches a lane's calendar.
     - C is voted over the three copies of each frame whose CRC is good,
       and the switch happens at the next multiframe start (*Read side and
       tagging*).
     - fixed in the interface and the lane RTL
     - ``test=calendar`` (one C copy outvoted)
   * - S3
     - high
     - A late added PHY loses its signal during the pause. Its marker never
       comes, and the group waits while the members fill up.
     - The pause ends when the added lane loses lock or signal, or when a
       member's credits reach ``DESKEW_DEPTH - 8``. The lane is then
       refused and ``ADD_REFUSED`` is set. M8 adds a third exit.
     - fixed in the interface, aligner RTL not written
     - ``align_loop.m`` (a pause ends), ``test=faults`` (a late lane loses
       its signal while the group waits)
   * - S4
     - high
     - A lane that loses lock while words keep coming keeps writing, so it
       never leaves and delivers shifted blocks.
     - Writes stop on a lost lock, the credits drain, and the lane leaves.
       It rejoins only through a new join.
     - fixed in the interface
     - ``test=faults`` (three missed markers while valid stays high, a slip)
   * - S5
     - high
     - The skew margin counted only the loop. When the latest member goes
       silent the group stalls until its loss-of-signal timeout while the
       early lane keeps writing, so a lane within the stated tolerance
       overflows.
     - The margin includes the stall of 31 cycles and the lane's exit,
       5 + 31 + 8 = 44 entries (specification, Skew tolerance), 276 entries
       at 320.
     - fixed in the specification
     - ``test=skew_limit`` covers the overflow, the silent-member stall at
       276 entries of skew is planned
   * - S6
     - medium
     - An asynchronously asserted reset changes the D pins of
       synchronous-reset flops at an arbitrary point in the cycle while the
       other domain runs. An AXI reset alone can fall inside the core's
       capture window of ``LANE_EN``.
     - Both edges of each reset are synchronized by three flops of its own
       clock (*Resets*).
     - fixed in the RTL (``fgx_reset_sync``)
     - ``test=resets`` (each reset alone and together at 16 cycles, an AXI
       reset in each cycle of a write)
   * - M1
     - high
     - The group starts on calendar A. As first worded, the calendar in use
       was never written after a join, so every data block left with client
       0xFFFF until the next switch, and again after every rejoin.
     - After a join each entry of the calendar in use is written once, by the
       first good frame that carries it (a written bit an entry). A slot not
       yet received leaves with 0xFFFF.
     - fixed in the interface
     - ``cal_switch.m`` (``FIX_LEARN``), ``test=protocol`` (group on B from
       reset, no request), ``test=workload``
   * - M2
     - high
     - Calendar B was received in full with contents X. The far end rewrites
       B to Y and raises CR a frame later. ``sts_cal_rx`` is still 1, CA
       rises, and the switch tags slot 0 with the old client.
     - ``sts_cal_rx`` also restarts when the lane's voted CR changes, so CA
       needs every slot received after the request.
     - fixed in the interface
     - ``cal_switch.m`` (``FIX_CALRX``), ``test=protocol`` (slot 0 rewritten
       in frame 0, CR from frame 1)
   * - M3
     - high
     - With ``cal_ca`` as a level, the far end still sees the 1 of the last
       switch, raises CR for the other calendar, takes the stale 1 as its
       acknowledgement and switches to a calendar that was not received.
     - ``cal_ca`` carries a calendar: the requested one while the request is
       acknowledged, else the C voted by the lowest member. The far end
       switches when CA equals its CR.
     - fixed in the interface
     - ``cal_switch.m`` (``FIX_CA_VALUE``), ``test=protocol`` (B rewritten
       and requested in the first frame after a switch), whose ``cal_ca``
       check still follows the level (F13)
   * - M4
     - low
     - The far end runs on B from reset. When the group starts,
       ``cal_in_use`` goes from 0 to 1 while ``cal_ca`` was 0, and
       ``C_UNACKED`` is set with no change at all. The same happens when the
       lowest member leaves and the next one differs.
     - ``C_UNACKED`` is set when a member's voted C differs from its
       calendar in use while no request for that calendar is acknowledged.
       It is also reported a multiframe earlier.
     - fixed in the interface
     - ``cal_switch.m`` (``FIX_UNACKED``), ``test=protocol`` (start on B),
       ``test=calendar`` (C change without a request)
   * - M5
     - high
     - The far end requests B, which gives slots to PHY 1, before software
       has enabled lane 1. CA ignores a lane that is not enabled, so it
       rises while lane 1 is not aligned, and lane 1's slots are lost after
       the switch. A retry by writing ``LANE_EN`` 0 and then 1 opens the same
       window.
     - A management order (*A/B switch sequencer*): enable the lane and wait
       until it is a member before the request, write ``LANE_EN`` only while
       no request is pending, retry a refusal by rewriting its bit at 1,
       remove a PHY only when neither calendar gives it slots.
     - fixed in the interface, not checked by hardware
     - ``cal_switch.m`` (``FIX_ORDER``), ``test=phy_add_remove`` (lane
       enabled before its calendar is acknowledged), refusal retry by
       rewriting ``LANE_EN`` planned
   * - M6
     - high
     - The far end changes C in frame 0 of multiframe m + 1. A lane that
       joins at that start takes the new C from the multiframe-start block a
       multiframe early and mis-tags all of m + 1, and ``C_DISAGREE`` is set.
     - A join takes the C voted from the last good frame before its recorded
       multiframe start, which the write side keeps with that entry.
     - fixed in the interface
     - ``cal_switch.m`` (``FIX_JOIN_C``), ``test=protocol`` (join while C
       changes in frame 0)
   * - M7
     - high
     - Two lanes with lock, the second more than ``DESKEW_DEPTH - 8`` entries
       behind the first. The first marker expires before the second arrives
       in every multiframe, so the group never starts and no status says
       why. A lane that is enabled but never locks blocks it the same way.
     - The group starts when a valid marker would expire next
       (``DESKEW_DEPTH - 9``) or when every enabled lane with frame lock and
       signal has a valid marker. The others are added like added PHYs and
       refused if they cannot join.
     - fixed in the interface, aligner RTL not written
     - ``align_loop.m`` (``FIX_START``), start beyond the tolerance and start
       with a lane without signal planned, ``test=skew_limit`` still expects
       no start (F13)
   * - M8
     - high
     - Lane 1 is the only member and lane 0, added, is early, so its marker
       has expired at the boundary and it is taken for late. Lane 1 loses
       lock, its credits never grow, the pause lasts a multiframe, and lane
       0 joins one multiframe ahead of lane 1.
     - The pause also ends, with a refusal, when the waited lane has
       reported ``DESKEW_DEPTH - 8`` entries since the pause started without
       an ``aln_mf``. The credit limit is checked in the first paused cycle.
     - fixed in the interface, aligner RTL not written
     - ``align_loop.m`` (``FIX_PAUSE``), ``test=protocol`` (pause for an
       expired lane while the only member loses its signal)
   * - M9
     - high
     - After a core reset, or when lanes are enabled together, each lane
       reaches its multiframe start at its own skew, and its ``sts_wr_on``
       rises only then. The group starts on the first lane's marker and waits
       for no lane whose write side is still off, so every later lane joins
       a group multiframe later and its clients wait that long. The wording
       of M7's fix had said lanes with frame lock and signal.
     - The start must also wait for enabled lanes that are not refused and
       have signal, bounded by the expiry of the earliest valid marker.
     - fixed in the interface and the aligner RTL (release 1.1)
     - ``align_loop.m`` (``FIX_START_LOCKED``), ``make check-group-start``
       (``test=group_restart``, ``group_enable``, ``group_refused``,
       ``group_no_mf_start``), which failed on release 1.0.1's RTL
   * - F1
     - high
     - Group start with C = 0. Calendar A is set to 0xFFFF at the join and,
       as *Read side and tagging* first worded it, the calendar in use is
       never written. Every data block then leaves with client 0xFFFF for as
       long as the far end keeps C.
     - After a join, each entry of the calendar in use is written once, by
       the first block 2 of its frame with a good CRC, and a slot not yet
       learned is tagged 0xFFFF. The model found the same fault (M1).
     - fixed in the interface
     - as M1
   * - F2
     - medium
     - A join takes the calendar in use from the single C copy of the
       multiframe-start block, before the frame's CRC is known. One bit
       error there puts the lane on the wrong calendar for a multiframe and
       sets ``C_UNACKED`` and ``C_DISAGREE``.
     - The write side records with each multiframe-start entry the C voted
       from the last good frame before it, and the join takes that value.
       M6 showed that this also covers a change of C in frame 0.
     - fixed in the interface
     - ``test=protocol`` (join while C changes in frame 0), a C bit error in
       the joined block planned
   * - F3
     - medium
     - The port plan fixes two scan chains a lane, and the budget is 1,500
       flops a chain. At the chosen depth of 320 the lane has 3,497 flops at
       first synthesis, about 1,750 a chain. The top's core chains hold 1,346
       and 1,347 flops before the aligner and the sequencer, which add about
       300.
     - The lane's budget is 1,700 flops a chain, balanced within one flop
       (specification, Scan): two chains a lane stay, since a third changes
       the top's scan ports (27 instead of 19). The placed lane has 1,668
       and 1,669. The top's core chains hold 1,468 and 1,469 against 1,500.
     - closed
     - CI floorplan check (chain length and balance, and a chain report of
       unequal chains that must fail), flop count at each synthesis
   * - F4
     - medium
     - The ``axi_clk`` tree covers only the west band, while ``core_clk``
       reaches the top's registers after the lanes' insertion. A path from
       the register file to a core flop beside it (a W1C clear, the AXI
       reset into the event flags) fails hold at FF by about the difference,
       an estimated 200 ps.
     - The top's clock script balances the insertion of ``axi_clk`` at its
       registers to that of ``core_clk``.
     - open until the first top clock tree
     - signoff timing in mode ``func`` at FF, flat timing (not run yet)
   * - F5
     - medium
     - At an estimated 4.2 W/mm2 each VDD bump on the 40 um grid feeds
       9.7 mA. With one rail's 1.6 um M8 and M9 straps 20 um apart, the
       top's mesh alone drops about 3.1%, against its share of 2.0%.
     - Each rail's M8 and M9 straps are 8 um apart (about 1.2% at 320
       entries), and the sign-off feeds each bump across its footprint.
     - fixed in the flow, measured at the first top layout
     - signoff ir at the top (not run yet)
   * - F6
     - medium
     - ``axi_aresetn`` alone in mid-traffic with ``OH_SPACING`` at 1. The
       register returns to 1023 while the lanes stay members until the
       next boundary. Locators and taggers then count with S = 20,461 and
       tag overhead and data blocks wrongly.
     - The core takes a new spacing only while no lane is enabled and the
       group has no member (*Registers*), so the members leave cleanly at
       the next boundary.
     - fixed in the interface, the top RTL passes the register straight
       through until the aligner is in
     - ``test=resets`` (AXI reset alone in mid-traffic at N = 1)
   * - F7
     - medium
     - With the status capture and the sequencer in the west band, the west
       end of the 12 um central channel carries about 340 horizontal wires
       against about 437 tracks of M4 and M6, beside the channel's own
       repeaters.
     - The status capture, the read mux and the sequencer sit at the die
       centre beside the aligner. Only read data, configuration, resets and
       scan, about 100 wires, cross to the west band.
     - fixed in the RTL
     - global route of the top (not run yet)
   * - F8
     - medium
     - A lane pin on the lane's west edge (``cfg_lane_en``, say) lies on the
       die's east boundary for lanes 6 and 7, which column 3 places MY. The
       3:2 outline has no east band from which to reach it.
     - Every lane pin other than the PCS and client buses sits on the east
       edge, which faces the die's centre line in every column.
     - fixed in the pin plan
     - CI floorplan check (pins on their planned edges)
   * - F9
     - low
     - An enabled lane whose PCS is dead, or an early lane more than
       ``DESKEW_DEPTH - 10`` entries ahead of the latest, keeps the group
       from starting, and no status bit names the lane.
     - The start rule of M7 starts without such a lane and refuses it, which
       ``ADD_REFUSED`` and ``GROUP_STATUS`` report.
     - fixed in the interface
     - as M7
   * - F10
     - low
     - *Resets* said that each reset reaches the logic three cycles after
       the pin. The lanes see the core reset five cycles after it, through a
       register at the top and one in the lane.
     - The interface now states five cycles for the lanes. A lane must lock
       again before it delivers anything, so the two cycles cost nothing.
     - fixed in the interface
     - ``test=resets`` (a multiframe start right after the core reset)
   * - F11
     - medium
     - The RTL's depth is 320, but the bench takes the depth from
       ``+depth`` with a default of 256, the sign-off's list of runs passes
       none, and the reference model also defaults to 256. In
       ``test=skew_limit`` the bench then grows the skew to about 275 entries
       and waits for an overflow that a 320-entry buffer does not have, and
       the other runs test only 256 entries of skew range.
     - The bench and the reference model take the depth from the RTL's
       constants header, or every run gets ``+depth=320``.
     - open
     - ``test=skew_limit``, ``test=workload``, ``test=phy_add_remove``
   * - F12
     - medium
     - ``test=protocol`` holds the bench cases of M1 to M4, M6 and M8, but
       neither sign-off configuration lists it among the bench runs, so
       those cases never run in CI or at sign-off.
     - Add the run to both lists, within the bench's 40 s.
     - open
     - signoff bench
   * - F13
     - medium
     - The bench still follows three rules the interface has changed. Its
       ``cal_ca`` model is a level, so at the start of ``test=protocol`` (group
       on B, no request) it expects 0 where the interface gives 1. It expects
       ``C_UNACKED`` when a switch comes without a high ``cal_ca``, which an
       acknowledged switch to A now is. ``test=skew_limit`` expects no group
       start beyond the limit, where the start rule now starts the earlier
       lane and refuses the other.
     - The bench follows the interface: ``cal_ca`` as a calendar value,
       ``C_UNACKED`` on the voted C, and the start rule of M7.
     - open
     - ``test=protocol``, ``test=calendar``, ``test=skew_limit``
   * - F14
     - low
     - ``cal_ca`` reads 0, calendar A, during a core reset. A far end on B
       that requests A at that time sees CA equal to its CR and switches,
       although no lane has received A. The protocol model needs the far end
       to trust CA only after the receiving group has run for a multiframe,
       and the interface does not say so.
     - The specification and the integration notes state the far end's rule.
       The receiving lanes learn the calendar in use after their join, so no
       block is mis-tagged.
     - open, the interface's wording
     - ``cal_switch.m`` (the far end's assumption)
   * - D1
     - high
     - Lane 2's ``pcs_valid`` is low for 2,604 cycles and its stream returns
       5,208 blocks on (a multiframe less a frame). Loss of signal kept frame
       and multiframe lock, every frame start then fell where the count
       expected it, and the count was a frame off. Two OMF mismatches in a
       row never come at that offset, so the lane rejoined 84 entries out of
       step and learned its calendar from the wrong frames.
     - Loss of signal drops both locks. A good frame whose OMF differs from
       the count drops multiframe lock.
     - fixed in the interface and the locator RTL (release 1.2)
     - ``make check-directed`` (``lock_los_rejoin``, and
       ``lock_frame_slip`` for a count a frame off with valid high), which
       failed on release 1.1's RTL
   * - D2
     - high
     - Before multiframe lock, one bit error turns frame 11's OMF into 1, or
       frame 31's into 0. Frame 12, or frame 31, is then taken as the
       multiframe start, although both frames fail their CRC, the second
       only after its start.
     - Multiframe lock comes only from two good frames in a row, OMF 1 then
       OMF 0, taken at the second frame's CRC check, and the first
       multiframe start is the next one.
     - fixed in the interface and the locator RTL (release 1.2)
     - ``make check-directed`` (``lock_omf_error_a``, ``lock_omf_error_b``),
       which failed on release 1.1's RTL
   * - D3
     - high
     - A lane waits for its next multiframe start when its PCS slips 52
       blocks just after the frame-31 marker. The locator raised the
       multiframe start at the counted frame-0 position, on a data block,
       and the lane joined 52 blocks off.
     - A multiframe start needs the marker at that position.
     - fixed in the interface and the locator RTL (release 1.2)
     - ``make check-directed`` (``lock_missing_marker``), which failed on
       release 1.1's RTL
   * - D4
     - high
     - Every lane's stream starts in frame 31 with the far end on calendar
       B. The frame-0 marker gave frame lock and the multiframe start at
       once, no frame had passed a CRC check, and the join took the vote's
       reset value, calendar A.
     - As D2: the marker that gives frame lock never gives multiframe lock,
       and every vote recorded with a start comes from a good frame of the
       current lock.
     - fixed in the interface and the locator RTL (release 1.2)
     - ``make check-directed`` (``lock_calendar_at_start``), which failed on
       release 1.1's RTL
   * - D5
     - high
     - Lane 3 leaves just after reporting its multiframe-start entry, the
       group empties and restarts, and lane 3's write side restarts in block
       1. The aligner took the marker of the earlier run as valid when
       ``sts_wr_on`` rose, started the group, and after a ten-cycle PCS pause
       read entries that lane 3 had not written.
     - The aligner drops a lane's marker while its ``sts_wr_on`` is 0.
     - fixed in the interface and the aligner RTL (release 1.2)
     - ``make check-directed`` (``join_stale_marker``), which failed on
       release 1.1's RTL
   * - D6
     - low
     - A W1C write of ``LANE_EVENT`` whose register write falls on the core
       edge at which a CRC error sets the bit. The clear acted one edge
       later and lost the event.
     - A clear spares the bits set at the register write's edge.
     - fixed in the interface and the status RTL (release 1.2)
     - ``make check-directed`` (``event_clear_edge``), which failed on
       release 1.1's RTL
   * - D7
     - high
     - A ``LANE_EN`` write that disables lane 5 lands one cycle after the
       aligner decided to join it. The lane, not yet a member, stopped its
       write side on the disable, became a member with no writes, and
       drained and left in mid-multiframe.
     - A lane that is not a member stops on a disable only once the enable
       has been low for two cycles with no join at its input, so it joins,
       keeps writing and leaves at the next boundary.
     - fixed in the interface and the lane RTL (release 1.2)
     - ``make check-directed`` (``join_disable_race``), which failed on
       release 1.1's RTL
   * - D8
     - high
     - After any join, the first blocks of slots 0 to 4 after block 2 of
       their frame left with client 0xFFFF, because the tagger wrote a good
       frame's entry two cycles after its CRC check.
     - The CRC term is formed in the read-register cycle and the entry is
       written in block 2's tag cycle. The slot 0 block beside block 2
       takes the new entry in that cycle.
     - fixed in the interface and the tagger RTL (release 1.2)
     - ``make check-directed`` (``tag_after_learn``), which failed on
       release 1.1's RTL
   * - D9
     - high
     - A lane's stream moves by exactly one frame with ``pcs_valid`` high
       while the group is empty, a frame ahead or a frame behind (with a bad
       CRC in the far end's frame 0). Every marker still fell where the
       count expected it, and the counted frame 0 (the far end's frame 31,
       or frame 1) started the write side. The group started with the lane a
       frame out of step, because the OMF checks that reveal the offset act
       only after that start.
     - A multiframe start also needs OMF 0 at frame 0 and OMF 1 with the
       marker in the frame before, both as the count expects.
     - fixed in the interface and the locator RTL (release 1.2)
     - ``make check-directed`` (``lock_frame_repeat``, ``lock_frame_skip_bad_crc``), which failed on
       the locator without that rule
