# Itzehoe-FGX

Itzehoe-FGX is the receive-side FlexE group deskew and calendar-rebalancing
engine of an 800G transport chip. It bonds up to eight 100G PHYs, finds each
PHY's overhead, removes the skew between them and hands the group's blocks to
the client demultiplexer, 16 blocks a cycle, each tagged with its calendar
slot and client number. A PHY can be added or removed without disturbing the
clients. It is built on ASAP7 at 1.1 GHz as eight identical hardened lane
partitions (`fgx_lane`, ten 64x64 register-file macros each) and a top
(`fgx_top`).

![fgx_top routed, eight lanes in two rows of four](runs/fgx_top_release_1_2.png)

The routed top above and the routed lane (`runs/fgx_lane_release_1_2.png`)
come from the run record release_1_2 and are release 1.2's layout.

## Status

**Release 1.2 is signed off at both levels.** It is commit 4c063c9,
which adds the sign-off figures of its clean rebuild to `runs/signoff.csv`,
the run record release_1_2 and its pictures to 9c67c63; every file that `make` reads to
build the design is the same in both, and the figures are those that the
rebuild wrote and that sign-off's record check compares. One `make signoff
THREADS=14 SIGNOFF_FLAGS=--record` of 9c67c63 in a fresh clone with an empty
build folder and an empty HOME, with the locked limits beside the clone
(run record release_1_2, 02:12 to 07:35), laid out both levels from their
RTL and ran the sign-off and our own checks. In that invocation:

- `signoff run` of the lane reads SIGNOFF PASS (28 checks, the record check
  not applicable while it writes the figures) and of the top SIGNOFF PASS
  (29 checks);
- every one of our own checks passes, the four-state reset simulation on
  the layout netlists of both levels, flat timing and the clock pin skew
  among them, and `make signoff` exited with status 0.

`signoff run --release` on that build, with the figures that the run wrote
and that `runs/signoff.csv` now holds, reads SIGNOFF PASS at the lane (29
checks) and at the top (30 checks, the record check comparing 20 figures),
the top's run started at 07:36, after `make` had ended. `make handoff` then wrote the
hand-off folder from the same build. signoff/pending is empty. The commits
after 4c063c9 add this README and the integration notes' figures.

Release 1.2 mends nine faults of release 1.1's RTL that misalign or mis-tag client
data, lose an event bit or stop a new member's writes (Itzehoe-FGX design
review, rows D1 to D9): the locks after a loss of signal, one OMF bit error
before multiframe lock, a multiframe start without its marker, the calendar
at a join right after frame lock, a marker from an earlier run of the write
side, a W1C clear at an event's edge, a disable that meets a join, the
client tags right after a frame is learned, and a multiframe start counted
a whole frame off. The frame counts of the locator and the tagger also take
reset values now, since the gate netlists of the preview left control
outputs unknown after a reset in mid-traffic. The ten runs of `make check-directed` for rows D1 to D8
failed on release 1.1's RTL (run record directed_cases_rtl_1_1) and pass on
main's. The two runs for row D9, `lock_frame_repeat` and
`lock_frame_skip_bad_crc`, failed on the locator before its start rule
took the OMF of frame 0 and of the frame before, and pass on main's. All
twelve count for the sign-off's coverage and mutants as an extra bench. The interface, the
specification and the reference model state the new rules; the main one is
that multiframe lock comes only from two good frames in a row, so a lane's
first multiframe start is a multiframe later than before. The lane, the
top's aligner and its status block change, so both levels get a new place
and route: the top is built from its RTL, its rail feeds are the flow's
last stage (`7_feed`), and its ECO runs up to four rounds, the fourth only
while the third leaves a violation (it ran in release_1_2). The lane keeps
the core frozen with the RTL. Release 1.1's patch (`flow/fgx_top/patch.tcl`,
`scripts/start_patch.py`, `flow/lib/patch.tcl`, `scripts/check_patch.tcl`,
`tests/cases/patch_bad.tcl`) stays in the tree, outside the build and CI,
and runs at commit fcdb658.

From release 1.1 (commit fcdb658), in the hand-off views. Release 1.1's
hand-off folder was not kept on this machine, so these are not a file by
file comparison; they say what changed in what the views are made from:

| Hand-off view | Change |
|---|---|
| `fgx_lane.v` | the netlist of the changed lane RTL after a new place and route: 12,308 cells after synthesis (12,037), 15,819 placed (15,361) |
| `fgx_top.v` | the netlist of the changed top RTL (aligner, status block) after a new place and route from its RTL, no longer a patch: 9,003 cells of its own after synthesis (8,907), 22,932 placed (22,281) |
| `fgx_lane.gds`, `fgx_top.gds` | new layouts in the same outlines; the top's holds the new lane as the cell of every lane and its own rail feeds (3 via stacks and 102 jumpers, where release 1.1 had 7 and 151) |
| `fgx_lane.lef`, `fgx_top.lef` | the same outlines, pins and pin order (the pin orders and the committed constraints are unchanged since fcdb658, and the floorplan checks of both routed levels pass); the obstructions follow the new routing, and the top's M7 reservation reads back open |
| `fgx_lane.spef`, `fgx_top.spef` | extracted from the new layouts |
| `fgx_lane_*.lib` | the same pins (the lane's ports are unchanged); 514 arcs at SS, not counted for release 1.1; values from the new layout (slow view +23.8 ps setup and +12.2 ps hold on the flow's timing, fast view +68.4 and +4.4 ps) |
| `fgx_top_*.lib` | the same 3,786 arcs at SS and the same pins; values and clock insertion from the new layout, each arc within 1.27 ps of the routed top at SS (`make check-top-views`) |
| the mode SDC files of both levels | written from the same committed constraints; the port budgets that they give as numbers follow the new clock trees |
| `fgx_lane.pins`, `fgx_top.pins` | the same files |

**Release 1.1 was signed off at both levels.** It is commit fcdb658.
One `make signoff THREADS=8` of that commit in a fresh clone with an empty
build folder and an empty HOME, with the locked limits beside the clone
(run record release_1_1, 06:28 to 12:55), rebuilt the lane from synthesis
to GDS, rebuilt release 1.0.1's top from its RTL byte for byte, patched it
in the stage `7_patch`, wrote the hand-off views and ran the sign-off and
our own checks at both levels. In that invocation:

- `signoff run` of the lane reads SIGNOFF PASS (29 checks) and of the top
  SIGNOFF PASS (31 checks, the frozen check among them, and the record check comparing the figures that `runs/signoff.csv` holds);
- every one of our own checks passes, flat timing, the patch's own check, the rail feeds' readback and the four group-start cases among them, and `make signoff` exited with status 0.

`signoff run --release` on that build reads SIGNOFF PASS at the lane (29
checks) and at the top (31 checks), the top's at its second start: its first, started beside `make`'s lane sign-off, failed its power, IR, levels and record checks on the lane's report, which was not yet written (run record release_1_1). signoff/pending is empty. The
commits after fcdb658 add the run record release_1_1 and this README.

Release 1.1 corrects the group start (Itzehoe-FGX design review, row M9):
the aligner of release 1.0.1 waited only for lanes whose write side was
on, so a group that came up at its skews started with its first lane
alone, and the other lanes joined a multiframe later. The start now waits
for every enabled lane that is not refused and has no loss of signal,
still bounded by the expiry of the earliest valid marker (Itzehoe-FGX
interface, Group aligner; Itzehoe-FGX specification, Group start). `make
check-group-start` runs the four group-start cases; they failed on release
1.0.1's RTL (run record group_start_rtl_1_0_1) and pass on release 1.1's,
and the four-state reset bench now runs at their skews.

The top changes by a functional patch on release 1.0.1's routed top, not
by a new place and route. `make` builds release 1.0.1's top from its own
RTL, which it reads from the repository's history at 4c227eb (a clone with
its history is needed), and the stage `7_patch` first adds rail feeds to
that routed top (`flow/lib/rail_feed.py`: 7 via stacks and 151 M3 jumpers
on the north band's lowest VSS rail, which the grid generator left without
a strap at the lanes' halo), then adds 18 cells, moves the four inputs of
the two cells that formed the old wait term, removes the 8 cells that then
drive nothing (`flow/fgx_top/patch.tcl`, written by
`scripts/start_patch.py`) and routes again the 485 nets within 0.5 um of
its cells. Sign-off's `[frozen]` check keeps ports, pins, pin order,
outline, clock tree and placement against release 1.0.1's routed top, with
the 8 removed cells named, and reads no change in any kept item, 18 cells added, 8 removed, none resized or moved, 436 nets routed again. Its equivalence check
proves the patched netlist against the synthesized 1.1 RTL.

From release 1.0.1 (commit 4c227eb), in the hand-off views:

| Hand-off view | Change |
|---|---|
| `fgx_top.v` | the patch: 18 cells added, 8 removed, four input pins moved; every other cell keeps its name, size and place |
| `fgx_top.gds` | the patch's cells, the nets its session routed again, and the rail feeds (VSS shapes on M2 to M5 inside the die) |
| `fgx_top.spef` | the nets routed again |
| `fgx_top_slow.lib`, `fgx_top_typical.lib`, `fgx_top_fast.lib` | the same 3,786 arcs and pins; values change by up to 16.0 ps (`client_id[155]`'s clock to output at SS), setups by up to 11.1 ps (`core_rst_n` at SS), clock insertion by 0.14 ps |
| `fgx_top.lef`, `fgx_top.pins`, the top's SDC files | the same files: pins, pin order, outline and abstract are unchanged |
| every lane view | the same files, but the lane's GDS and SPEF in their time stamps |

Sign-off's figures change with the workload: every lane's clients now run
from the group's first multiframe, so the lane's power reads 36.9 mW
(35.1 in release 1.0.1) and the top's 305.7 mW (289.5). Top setup
and hold are in the table below.

Release 1.0.1 (commit 4c227eb, run record release_1_0_1) corrected the
hand-off views (the top's abstract with the M7 reservation open, supply
pins in every timing model) and their checks, and changed no RTL,
floorplan or route. Release 1.0 (commit f5b1c8c, run record release_1_0)
closed the top with spans on M7 and corner repeaters round the lanes, a
third ECO round, and `scan_in` into the lanes listed as a static crossing
in the functional mode. Releases are named by their commit.

The RTL is frozen at commit 27e0a50 (Itzehoe-FGX specification,
Verification); since then the top's group aligner has changed for release
1.1, and the lane's three units, the aligner and the status block for
release 1.2, each after the runs that show the fault had landed and failed
on it. At freeze the outlines are:

| Level | Die (um) | Core (um) |
|---|---|---|
| `fgx_lane` | 80.136 x 108.540 | 77.976 x 106.380, 1.08 um margin |
| `fgx_top` | 370.656 x 247.080 | 368.496 x 244.920, 1.08 um margin |

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Block size | estimate of about 182,000 cells and 64 macros at `DESKEW_DEPTH` 256 | 80 macros at `DESKEW_DEPTH` 320; 107,467 cells at synthesis (8 x 12,308 + 9,003), 149,484 placed at the end (8 x 15,819 + 22,932), no logic added to reach the estimate | release_1_2 |
| Lane cells | at most 42,000 (planned 21,000) | 12,308 after synthesis, 15,819 placed at the end | release_1_2 |
| Top cells of its own | at most 28,000 (planned 14,000) | 9,003 after synthesis, 22,932 placed at the end | release_1_2 |
| Core clock at SS, lane | 909 ps | sign-off WNS +14.0 ps, hold +5.5 ps | release_1_2 (release 1.1: +12.3 and +9.4 ps) |
| Clock-pin slew at TT, lane | at most 60 ps | 44.3 ps on the flow's estimate at global route (3,358 clock pins); every pin of the tree at most 92.9 ps at SS against the SDC's 100 ps; sign-off's clocks check passes | release_1_2, `make check-lane` |
| Scan chain length, lane | at most 1,700 flops, balanced within one | 1,669 and 1,669 | release_1_2, `make check-lane` |
| Core clock at SS, top | 909 ps | sign-off WNS +32.4 ps, hold +7.5 ps | release_1_2 (release 1.1: +21.9 and +8.3 ps) |
| Data slew at SS, top | at most 320 ps, the cells' limit | 0 pins over 320 ps, worst 278.5 ps in sign-off (`_06704_/A`); on the flow's timing 0 violations after the fourth ECO round (1 after the third) | release_1_2 (release 1.1: 311.3 ps) |
| Flat timing | setup and hold across the hierarchy | setup +31.9 ps at SS, hold +2.1 ps at FF, register to register | release_1_2, `make check-flat` (release 1.1: +21.9 and +2.6 ps) |
| Group throughput | 16 blocks a cycle | 16 | sign-off's bench (release_1_2) |
| Lane throughput | 2 blocks a cycle | 2 | sign-off's bench (release_1_2) |
| Release to aligned data | at most 5 cycles | 5, measured at the lane ports | `make check-latency` and `check-latency-gates`, all nine runs, RTL and the top's final netlist (release_1_2) |
| Multiframe marker to release | at most 6 cycles | 2, measured at the lane ports | `make check-latency` and `check-latency-gates`, all nine runs, RTL and the top's final netlist (release_1_2) |
| PHY add and remove under traffic (E2) | both latencies met, no block lost | passes; both latencies measured in the run (2 and 5 cycles) | bench `test=phy_add_remove`, sign-off's bench and `make check-latency` (release_1_2) |
| Skew tolerance | 328 ns planned | 353 ns by design at depth 320 | Itzehoe-FGX specification, Skew tolerance |
| SLVT share | at most 35% of cells | lane 7.2%, top 2.8% | release_1_2 |
| Lane utilization | 54% at start | 59.4% routed | release_1_2 |
| Channels between lanes | at most 12 um | 11.976 to 11.988 um | release_1_2 |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.31% VDD, 0.30% VSS; top 0.91% VDD, 0.90% VSS, with the rail feeds | release_1_2 (release 1.1: lane 0.28% and 0.26%, top 1.07% and 1.06%) |
| Power at TT | | lane 31.4 mW; top 259.8 mW with the lanes (estimates: the register file's view is typical only) | release_1_2 (release 1.1: 36.9 and 305.7 mW, on a shorter workload) |
| Scan shift | every chain | 19 of 19 chains linked and shifted at their lengths on the final netlists | release_1_2, `make check-scan-shift` |
| Reset with four-state logic | no control output unknown, no data bit unknown behind a high valid | passes at both levels on the final netlists: power-up, each reset alone in traffic, both together, with traffic on all eight lanes | release_1_2, `make check-reset-x` |
| M7 reservation in the abstract | 16 of every 48 M7 tracks free for a neighbour over the block | 1,936 tracks open from edge to edge, every top M7 shape obstructed; a bus of 160 nets on 10 periods routed with no DRC marker beyond the top's own | release_1_2, `make check-top-abstract`, `make check-neighbour-bus` |
| Withdrawn macro shape (E3) | none in any netlist, LEF or GDS | none in 7 DEF, 7 GDS, 4 LEF, 20 databases and 8 netlists of the build and hand-off folders | release_1_2, `scripts/find_withdrawn.py` in `make signoff` |
| Sign-off (E1) | SIGNOFF PASS at both levels | lane PASS, 28 checks in `make signoff` and 29 in `signoff run --release`; top PASS, 29 checks in `make signoff` and 30 in `signoff run --release`; nothing pending | release_1_2 (9c67c63, figures in 4c063c9) |

The design is at `DESKEW_DEPTH` 320 with ten macros a lane rather than the
estimate's 256 and eight: the skew margin grew to 44 entries once the
loss-of-signal timeout and a lane's exit were counted, which leaves 271 ns
of tolerance at 256 entries against the planned 328 ns, and 353 ns at 320
(Itzehoe-FGX specification, Deskew depth). The cell count stays well under
the estimate, and no logic was added to reach it.

The bench figures come from `signoff run signoff/fgx_top.toml --only
design,bench`, which passes all twelve runs. Coverage is 100% of lines at both
levels and 99.4% (top) and 99.1% (lane) of branches. The sign-off's bench
may not reach inside the design, so its latency figures are the sum at the
top's ports (7 cycles) split by the other part's designed value. `make
check-latency` binds the lanes' ports into the same bench and measures both
latencies where the interface defines them, and `make check-latency-case`
shows it failing when a lane port is a cycle late with the sum unchanged
(Itzehoe-FGX specification, Verification, Figures).

### Closed

- Interface and specification (doc/), the plan review with the second
  review's cases and the protocol models' findings (Itzehoe-FGX design review).
- Two Rumur models (`make model`, outside CI) and the Python reference model.
- RTL of both levels, frozen, with coverage in CI from freeze on.
- The self-checking bench: twelve sign-off runs, and the twelve directed
  runs of `make check-directed`, which count as an extra bench for
  coverage and mutants. The twelve sign-off runs take about 31 s
  together, timed one at a time on this machine with another job on half
  its cores, under the 40 s that the bench keeps. Mutants in CI: the bench
  catches 30 of 30 and 20 of 20 at the top and meets both bars at the lane.
  Release 1.1's three survivors at the lane needed a spacing of 0 or a join
  of a member, which the interface rules out; the three on release 1.2's
  lane are read in the run record release_1_2_timeline (see Open).
- Release 1.0 (f5b1c8c), release 1.0.1 (4c227eb), release 1.1
  (fcdb658) and release 1.2 (4c063c9, whose build files are 9c67c63's):
  each one `make signoff` from an empty build folder, both levels SIGNOFF
  PASS in it and in `signoff run --release` (run records release_1_0,
  release_1_0_1, release_1_1 and release_1_2), the hand-off views written
  from that build.
- The group start (design review row M9): the aligner waits for every
  enabled lane that is not refused and has no loss of signal, bounded by
  the earliest valid marker's expiry. The four group-start cases of `make
  check-group-start` failed on release 1.0.1's RTL and pass on release
  1.1's, the protocol model's check likewise, and the four-state reset
  bench runs at their skews. Release 1.1 made it a scripted functional
  patch (stage `7_patch`) on release 1.0.1's routed top, checked by the
  stage itself and by sign-off's `[frozen]` and equivalence checks.
- The directed cases of release 1.2 (design review rows D1 to D9): the
  twelve runs of `make check-directed`, in CI and in `make signoff`, failed
  on the RTL before each mend and pass on main's. The sign-off's `test=faults` drives
  both loss rules of multiframe lock and the single bad frame that keeps it.
- The north band's unfed VSS rail: rail feeds on the routed top, since
  release 1.2 the flow's last stage (`7_feed`, `flow/lib/rail_feed.py`),
  read back by `make check-rail-feed`, which fails on the unfed start and
  on a bad report; release 1.1's top read a static IR drop of 1.07% on VDD
  and 1.06% on VSS.
- The top: SIGNOFF PASS, 29 checks, with no pending row: data slew,
  scan outputs, hold, IR, DRC and LVS among them (run record release_1_2).
  Its detailed route ends clean, and its ECO runs up to four rounds, each
  routing only its own nets and what is near them; the fourth runs only
  while the third leaves a violation, and ran in release_1_2.
- The lane: SIGNOFF PASS (run records lane_trunk_split, release_1_1). Its clock tree puts
  every gate next to its registers, splits leaves to 20 um and wide gated
  trunks before balancing, places each buffer at its loads and sizes it to
  them; every pin of the tree stays under the SDC's 100 ps. The flow
  estimates the clock-pin slew at TT after the tree and after global route.
- The ECO routes its own nets with every other wire held, in minutes
  (run record eco_held_nets), and fails its stage on any marker it leaves.
- The top's spans take M7 over the lanes at global route, with repeaters at
  the corners of every way round a lane (run record top_m7_corners).
- Both latencies measured at the lane ports on RTL and netlists, with a
  bad-input case, in CI and in `make signoff`.
- Four-state reset on the final netlists in every reset case, control
  outputs in every cycle and every data bit behind a high valid, with
  mutants that only a reset in traffic shows and a floating data flop at
  each level.
- Scan ports out of functional timing at both levels, timed in shift with
  their budget; the lane's chain budget of 1,700 flops, balanced within one
  flop (Itzehoe-FGX specification, Scan).
- Hand-off views from `make handoff`: the top's GDS with the lanes merged,
  both abstracts (the top's with the M7 reservation open, read back and
  crossed by a neighbour's bus in `make signoff`), the lane's Liberty and
  the top's own timing model at SS, TT and FF with supply pins (each corner
  in a session of its own; the top's model checked against the routed top
  within 2 ps by `make check-top-views`), both
  netlists, both SPEF, the constraints of each mode at both levels written
  out whole, and the pin orders (Itzehoe-FGX integration notes).
- Static IR drop at both levels; DRC, LVS, equivalence, crossings, routing,
  grid, power, gatesim, the bench and mutants at both levels in sign-off.
- The project's own checks in `make signoff`: flat timing, scan shift of
  all 19 chains, four-state reset and its bad-input cases, the latency
  check on the top's netlist, the top's timing model, the top's abstract
  and a neighbour's bus across it, the floorplan checks of both routed
  levels, clock skew and insertion at the top, the bump feed points, and
  the withdrawn shape.
- The top's ECO rounds after the first share one recipe, with their number
  in `TOP_ECO_ROUNDS`; a round whose predecessor left no violation is not
  run.

### Open

- At 14 threads the whole `make signoff` took 2 h 43 min in the run
  record release_1_2_rebuild and 5 h 23 min in release_1_2 (the top's
  detailed route 23 and 50 minutes), against about nine hours at 8 threads
  in the earlier runs (run record release_1_2_timeline). Both runs at 14
  threads gave the same figures at every stage up to the point where
  their commits differ; the cause of the difference in time was not
  traced.
- The preview of release 1.2 (run record release_1_2_timeline, the RTL
  before 88dfaa5): the lane passed sign-off (28 checks, setup +10.6 ps,
  hold +5.5 ps, 31.41 mW); the top passed every check but routing and LVS,
  on one short between net2955 and lane 1's VDD strap on M6 that the ECO's
  resume session held as special wiring instead of routing it again
  (mended in 2bc380b, and seen cleared in a repeat of that round); every
  own layout check passed, and the four-state reset simulation failed at
  both levels, on the frame counts without reset (mended in 88dfaa5). The
  flow's `scan_en` timing into the lanes (two core cycles, which the flow
  alone times) read -107.8 ps before the ECO's repeaters: the path crosses
  the die on about 1,000 ps of repeaters and meets the lane's 377 ps setup
  arc at SS.
- The lane's sign-off draw leaves three mutants alive (20, 91 and 103).
  From the RTL none of them reaches a specified output at the top's ports,
  and the twelve directed runs catch none of them; this is reasoning, and
  no bench at the lane's own ports was written for 20 and 103 (run record
  release_1_2_timeline).
- The sign-off's `test=skew_limit` and the group-start runs place the
  latest lane at `DESKEW_DEPTH - 45` entries, one entry inside the tolerance
  of the specification's Skew tolerance section.
- The directed cases use N = 1 and depth 320 only. `lock_los_rejoin` drives
  its 5,544-block loss on lane 5 rather than on lane 2, and
  `join_disable_race` pauses every lane for one word to reach the even
  offsets of its sweep (run record directed_cases_rtl_1_1).
- The top's ECO takes up to four rounds, each routing again the nets near
  what it changed (run records top_slew_round3, release_1_2). A round's
  reroute can add capacitance beside a span that it did not change, and
  its own slew repair can insert a driver that only a later round's span
  step upsizes; in release_1_2 the third round left one such driver
  (`wire15393`, 325.0 ps at SS on the flow's timing) and the fourth
  mended it. A fourth round that still left a violation would end the
  ECO with it, and sign-off's electrical check would then fail.
- Global route's estimate is optimistic on long nets: on the route of
  top_m7_corners the AXI read path read +0.3 ps there and -59.8 ps after
  extraction, which the ECO's sizing repaired. Corner repeaters add about
  100 ps to connections that go round a lane.
- The lane's calendar gates stay in one cluster at a macro's end; the worst
  pin of the tree keeps 15 ps to the SDC's 100 ps at SS.
- After an ECO the database holds pin access only for the pins the router
  worked out; a later plain `detailed_route` on it could stop on DRT-1231
  (every ECO round clears and rebuilds the catalog).
- DRT-0218, on which a second detailed route in one session stopped, is the
  router's guide check ("Guide is not connected to design": a net's guides
  do not join its pins even after a retry), as read in a public copy of
  the router's source, not the installed build's. Why the second route's
  guides no longer joined that net's pins was not traced; the ECO routes
  again in a new session instead.
- The sign-off's own latency figures remain the port sum split by design
  values, since its bench may not reach inside the design; `make
  check-latency` carries the measurement.
- The top's timing models carry no derates, uncertainty or exceptions
  (Itzehoe-FGX integration notes). Their supply pins were read by OpenSTA
  only, since no other timer is installed.
- The neighbour's bus is routed on 10 of the 121 reservation periods (160
  of 1,936 tracks), because a route of every third period took 19 minutes;
  the abstract's readback covers every track. The kit's DRC deck flags the
  top's own via arrays in the bus's windows (143,413 markers, classes that
  sign-off accepts as a stock block's), so the bus check passes on no
  marker beyond the top alone. That comparison has not been seen to fail on
  a bad input of its own, since the bad abstract fails the route first.
- The lines that find the reservation corridors in the database stand in
  three scripts (`flow/lib/top_abstract.tcl`,
  `scripts/check_top_abstract.tcl`, `scripts/neighbour_bus.tcl`), which the
  `duplicates` tool lists; they were left as they ran in the release.
- The rail feeds keep one routing pitch from every other net,
  wider than the kit's spacing; no tighter placement was tried. Release
  1.0.1's own IR drop with every lane's clients running was not measured:
  its sign-off figure (1.33% on VSS) rests on a workload whose other lanes'
  clients were idle for a multiframe, and under release 1.1's workload the
  unfed rail's east end read 2.60% before the feeds (run record
  patch_trial_1_1).
- Release 1.2's worst data slew at SS in sign-off is 278.5 ps
  (`_06704_/A`), 41.5 ps under the cells' 320 ps; the flow's own timing
  and sign-off's extraction differ, and release_1_2_rebuild's one pin over
  the limit was found by sign-off's check, not by the flow's.
- A start that waits for a lane with signal that never reaches a
  multiframe start, or one beyond the tolerance, ends at the earliest
  marker's expiry, and that lane then holds 315 of its 320 entries, at full
  rate one more for each cycle of a later pause (316 after the one-cycle
  pause in which a late lane is refused, as in `test=skew_limit`). The
  stall margin is then spent, and a member that goes silent overflows it
  (Itzehoe-FGX specification, Group start).
- The group-start runs and the directed runs of the top's bench repeat
  some setup lines of each other and of the older runs, which the
  `duplicates` tool lists (28 runs of lines in `tb/fgx_top_tb.sv` against
  release 1.1, and one more by shape where `lock_frame_repeat` empties the
  group as `join_stale_marker` does).
- The flow gives `scan_en`, `test_mode` and the reset pins two cycles at the
  top in the flow's SDC only. The sign-off modes hold them by case analysis,
  and the scan shift bench asserts that they change only in 10 ns shift
  cycles at least two core periods before a clock edge. The functional
  false paths on the scan ports, and the static crossing from `scan_in`
  into the lanes in the top's sign-off configuration, rest on the
  integration rule that scan ports are used only in shift.
- Every power, IR-drop and register-file timing figure rests on the
  register file's typical-only view and is an estimate.

## Use

The project's sign-off is the machine's `signoff` command; only its SIGNOFF
PASS counts as signed off. The flow needs OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog and KLayout as installed on this machine, with the
ASAP7 platform in `$FLOW_HOME`. `make model` needs the Debian package
`rumur`.

Test command (what CI runs):

    make ci

It runs the bench at both levels through `signoff run --only
lock,design,bench,mutants,coverage`, the latency check at the lane ports
and its bad-input cases, the group-start and directed cases, the reference
model's tests, the lane's flow through
global placement with the floorplan, scan and withdrawn-shape checks, and
`signoff run --early` on the placed lane and on the top's netlist.

`make` rebuilds both levels to GDS and collects the hand-off views in
`build/handoff`. `make signoff` does the same, then runs `signoff run` at
both levels and the project's own checks, and fails at the end on any miss.
The RTL benches (`check-latency`, `check-group-start`, `check-directed`)
start at once, into `build/signoff/own_checks_rtl.log`, and the lane's
sign-off (`LANE_SIGNOFF_JOBS` cores, default 4, log
`build/signoff/fgx_lane.log`) as soon as the lane's views are written,
both beside the top's layout. The other own checks run beside the top's
sign-off, which takes `SIGNOFF_JOBS` cores (default 6), in two streams,
layout and simulation, into `build/signoff/own_checks_layout.log` and
`build/signoff/own_checks_simulation.log`. All logs are printed when all
end.
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the
same sign-off runs.
Release 1.2's took 5 h 23 min at 14 threads in the run record
release_1_2 (the lane 34 min to its views, the top's detailed route 50
min, its four ECO rounds 51, 31, 26 and 27 min, sign-off and our checks
side by side 78 min), and 2 h 43 min at 14 threads in release_1_2_rebuild;
about nine hours at 8 threads in the preview (run record
release_1_2_timeline), before the overlap above. Release 1.1's
took 6 h 27 min at 8 threads in the run record release_1_1: the lane
2 h 3 min (114 min of it in detailed route), the top 2 h 52 min (detailed
route 44 min, the ECO's three rounds 50, 30 and 21 min, the patch stage 11
min, which the flow no longer has), and sign-off and our checks side by
side 90 min. Every stage ran
about 1.4 times as long as the same stage in release_1_0_1 (4 h 47 min,
checks after sign-off).
Where the ECO's route ends on markers of its own,
`flow/lib/eco_sessions.sh` runs it again in a new session, at most twice.
`make top-final-image lane-final-image` draws the routed pictures.
Other targets: `make lane-place`, `make top-place`,
`make synth-study`, `make model`, `make check-flat`, `make
check-scan-shift`, `make check-reset-x`, `make gatesim-cases`, `make
check-latency`, `make check-latency-gates`, `make check-top-final`, `make
check-top-clock`, `make check-top-views`, `make check-top-abstract`, `make
check-neighbour-bus`, `make check-lane`, `make check-group-start`, `make
check-directed`, `make check-clock-pin-skew`, `make top-feed` and `make
check-rail-feed`. The top's last stage, `7_feed`, adds
the rail feeds to the routed top and writes its final views.
Set `THREADS` to pin the tool thread count (default 8). The top's stages
read the routed lane's hand-off views and wait for them; `LANE_VIEWS=views_early`
runs them on the placed lane's early views instead (`make lane-views-early`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels and the wrappers |
| `sim/` | simulation model of the register-file macro |
| `tb/` | the top-level testbench |
| `model/` | Python reference model and Rumur protocol models |
| `designs/` | design descriptions for sign-off |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level setup, floorplan, clock and ECO scripts |
| `pins/` | pin orders |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and open items |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run records and layout pictures |
| `tests/cases/` | the project's own bad inputs for its checks |
