# Itzehoe-FGX

Itzehoe-FGX is the receive-side FlexE group deskew and calendar-rebalancing
engine of an 800G transport chip. It bonds up to eight 100G PHYs, finds each
PHY's overhead, removes the skew between them and hands the group's blocks to
the client demultiplexer, 16 blocks a cycle, each tagged with its calendar
slot and client number. A PHY can be added or removed without disturbing the
clients. It is built on ASAP7 at 1.1 GHz as eight identical hardened lane
partitions (`fgx_lane`, ten 64x64 register-file macros each) and a top
(`fgx_top`).

![fgx_top routed, eight lanes in two rows of four](runs/fgx_top_route.png)

The routed top above comes from the run record release_build (commit
487727d). The routed lane (`runs/fgx_lane_final.png`) comes from the run
record lane_trunk_split (commit 578faf2).

## Status

The lane is **signed off**; the design as a whole is **not**. The lane's
tree stage now splits wide gated trunks and sizes leaf and trunk buffers
before the branches are balanced (run record lane_trunk_split), and its
`signoff run --record` at commit 578faf2 reads SIGNOFF PASS, 27 checks
passing: clock-pin slew at TT 37.7 ps against 60 ps, setup +12.3 ps at SS,
hold +9.4 ps at FF, IR drop 0.28% a rail, DRC and LVS clean. Our own
clock-slew check of every pin of the tree passes there too (worst 84.8 ps
at SS against the SDC's 100 ps), so its pending row is gone.

The top's spans across a lane row take M7 at global route (run record
top_m7_corners), and the top's detailed route can end clean there. A
`make signoff THREADS=8` from an empty build folder (run record
release_candidate, commits a73750c, 5a707d0 and 3b1f7ee, three
invocations) rebuilt the lane, whose sign-off on that build reads SIGNOFF
PASS with 29 checks and the same figures as lane_trunk_split, and built
the top on that lane's views for the first time, through its first ECO
round. That round repaired timing (setup +14.4 ps and hold +7.7 ps after
extraction, from -71.4 ps and -1.5 ps), but its route ended on one router
marker after three sessions, so the stage failed and the top was neither
streamed nor signed off. Every marker of that build is the M6 enclosure of
an M6-M7 via on an M7 track within 59 nm of an edge where M6 is
obstructed, a lane's pin edge or the strip along its pinless edge (run
record top_eco_pin_edges). The ECO now routes such markers again in a new
session, at most twice (commit 3b1f7ee); a second route in the same
session had stopped on DRT-0218. Their cause was in the guides, which led
M7 along the lanes' side edges: with no M7 capacity in the global-route
cells that straddle those edges (commit e60c4dc), the top's detailed route
from the same tree ends clean (0 markers after 13 passes, 32 min at 8
threads), with setup +1.9 ps and hold +4.3 ps at global route, and its
first ECO round passes: 1,112 hold buffers, the one marker of its route
(an M2 short in the middle channel) cleared in a second session, setup
+20.3 ps and hold +5.0 ps after extraction. Its second round passes too
(no marker, setup +20.3 ps, hold +9.0 ps); its stream and sign-off have
not run. The top's last sign-off is still
release_build's (commit 6d379c4, SIGNOFF OPEN with 26 checks passing, open
on data slew: 19 pins over 320 ps at SS, worst 397.8 ps).

- The ECO now routes only its own nets, with every other wire held
  (run record eco_held_nets): the lane's ECO took 2 minutes for what took
  59, and sign-off DRC passes on its result.
- Our own checks on the new lane: the floorplan check passes, chains of
  1,668 and 1,669 flops within the budget of 1,700, and the clock-slew check
  at every corner (`make check-lane`).
- Latencies are measured at the lane ports where the interface defines
  them (`make check-latency`): marker to release 2 cycles and release to
  data 5 cycles in all nine runs, E2 included, on RTL and on the release
  build's top netlist.
- Four-state reset simulation on the final netlists covers power-up, each
  reset alone in mid-traffic and both together, and passes at both levels
  on the release build's netlists.
- The top's own timing model at SS, TT and FF is a hand-off view, checked
  against the routed top's timing within 2 ps (release build).

Every miss stands in `signoff/pending` with its figure.

The RTL is frozen at commit 27e0a50 (Itzehoe-FGX specification,
Verification). At freeze the outlines are:

| Level | Die (um) | Core (um) |
|---|---|---|
| `fgx_lane` | 80.136 x 108.540 | 77.976 x 106.380, 1.08 um margin |
| `fgx_top` | 370.656 x 247.080 | 368.496 x 244.920, 1.08 um margin |

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Block size | estimate of about 182,000 cells and 64 macros at `DESKEW_DEPTH` 256 | 80 macros at `DESKEW_DEPTH` 320; 105,101 cells at synthesis (8 x 12,037 + 8,805), 146,926 placed at the end (8 x 15,361 + 24,038), no logic added to reach the estimate | lane_trunk_split (578faf2), release_build (487727d) |
| Lane cells | at most 42,000 (planned 21,000) | 12,037 after synthesis | first_full_pass (7e0fcb1) |
| Top cells of its own | at most 28,000 (planned 14,000) | 8,805 after synthesis, 24,038 placed at the end | release_build (487727d) |
| Core clock at SS, lane | 909 ps | sign-off WNS +12.3 ps, hold +9.4 ps | lane_trunk_split (578faf2) |
| Clock-pin slew at TT, lane | at most 60 ps | 37.7 ps; every pin of the tree at most 84.8 ps at SS against the SDC's 100 ps | lane_trunk_split (578faf2) |
| Scan chain length, lane | at most 1,700 flops, balanced within one | 1,668 and 1,669 | lane_trunk_split (578faf2), `make check-lane` |
| Core clock at SS, top | 909 ps | sign-off WNS -0.2 ps (scan_out[13] in functional mode) at 6d379c4; +23.8 ps with the scan ports out of functional timing (timing checks only, same layout), hold +8.4 ps; on the current flow, the flow's own extraction after the first ECO round reads +14.4 ps, hold +7.7 ps (not signed off) | release_build (487727d, 6d379c4), release_candidate (3b1f7ee) |
| Data slew at SS, top | at most 320 ps, the cells' limit | 0 pins over 320 ps and 17 over 250 ps at global route (63 and 255 before); 6 over 320 ps and 54 over 250 ps at global route with no M7 capacity at the lanes' side edges; at the last sign-off 19 pins over 320 ps, worst 397.8 ps | top_m7_corners (fcdcfc8, `scripts/span_slew.tcl`), top_eco_pin_edges (e60c4dc), release_build (6d379c4) |
| Flat timing | setup and hold across the hierarchy | setup +12.9 ps, hold +0.6 ps register to register | release_build (487727d), `make check-flat` |
| Group throughput | 16 blocks a cycle | 16.0 | bench `test=workload` (f4bdde7) |
| Lane throughput | 2 blocks a cycle | 2.0 | bench `test=workload` (f4bdde7) |
| Release to aligned data | at most 5 cycles | 5, measured at the lane ports | `make check-latency`, all nine runs, RTL and the release build's top netlist (3c75433) |
| Multiframe marker to release | at most 6 cycles | 2, measured at the lane ports | `make check-latency`, all nine runs, RTL and the release build's top netlist (3c75433) |
| PHY add and remove under traffic (E2) | both latencies met, no block lost | passes in 17,041 cycles | bench `test=phy_add_remove` (f4bdde7) |
| Skew tolerance | 328 ns planned | 352 ns by design at depth 320 | Itzehoe-FGX specification, Skew tolerance |
| SLVT share | at most 35% of cells | lane 8.7%, top 2.2% | lane_trunk_split (578faf2), release_build (487727d) |
| Lane utilization | 54% at start | 58.8% routed | lane_trunk_split (578faf2) |
| Channels between lanes | at most 12 um | 11.976 to 11.988 um | release_build (487727d) |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.28% VDD, 0.26% VSS; top 1.03% VDD, 1.25% VSS | lane_trunk_split (578faf2), release_build (487727d) |
| Power at TT | | lane 35.1 mW; top 291.4 mW with the lanes | lane_trunk_split (578faf2), release_build (487727d) |
| Scan shift | every chain | 19 of 19 chains linked and shifted at their lengths | eco_stage, `make check-scan-shift` |
| Reset with four-state logic | no control output unknown | passes at both levels: power-up, each reset alone in traffic, both together | release build's netlists, `make check-reset-x` (48ff523) |
| Withdrawn macro shape (E3) | none in any netlist, LEF or GDS | none | `make check-lane` |
| Sign-off (E1) | SIGNOFF PASS at both levels | lane PASS (27 pass at 578faf2; 29 pass on the release candidate's lane, same figures); top OPEN at 6d379c4 (26 pass; slack, electrical, levels); on the current flow the top's first ECO round ends on one router marker, so it is not streamed or signed off | lane_trunk_split (578faf2), release_build (6d379c4), release_candidate (a73750c to 3b1f7ee) |

The design is at `DESKEW_DEPTH` 320 with ten macros a lane rather than the
estimate's 256 and eight: the skew margin grew to 45 entries once the
loss-of-signal timeout and a lane's exit were counted, which leaves 270 ns
of tolerance at 256 entries against the planned 328 ns, and 352 ns at 320
(Itzehoe-FGX specification, Deskew depth). The cell count stays well under
the estimate, and no logic was added to reach it.

The bench figures come from `signoff run signoff/fgx_top.toml --only
design,bench`, which passes all nine runs. Coverage is 100% of lines at both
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
- The self-checking bench: nine runs, about 26 s together. Mutants in CI: the
  bench catches 30 of 30 and 20 of 20 at the top and meets both bars at the
  lane; the lane's three survivors need a spacing of 0 or a join of a member,
  which the interface rules out.
- The lane: SIGNOFF PASS (run record lane_trunk_split). Its clock tree puts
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
- Four-state reset on the final netlists in every reset case, with a mutant
  that only a reset in traffic shows.
- Scan ports out of functional timing at both levels, timed in shift with
  their budget; the lane's chain budget of 1,700 flops, balanced within one
  flop (Itzehoe-FGX specification, Scan).
- Hand-off views from `make handoff`: the top's GDS with the lanes merged,
  both abstracts, the lane's Liberty and the top's own timing model at SS,
  TT and FF (each corner in a session of its own; the top's model checked
  against the routed top within 2 ps by `make check-top-views`), both
  netlists, both SPEF, the constraints of each mode at both levels written
  out whole, and the pin orders (Itzehoe-FGX integration notes).
- Static IR drop at both levels; DRC, LVS, equivalence, crossings, routing,
  grid, power, gatesim, the bench and mutants at both levels in sign-off.
- The project's own checks in `make signoff`: flat timing, scan shift of
  all 19 chains, four-state reset and its bad-input cases, the latency
  check on the top's netlist, the top's timing model, the floorplan checks
  of both routed levels, clock skew and insertion at the top, the bump feed
  points, and the withdrawn shape.

### Open

- The top on the current flow has not been through both ECO rounds,
  stream and sign-off. The release candidate (3b1f7ee) stopped in its
  first ECO round on one router marker: the M6 enclosure of an M6-M7 via
  on an M7 track within 59 nm of an edge where M6 is obstructed (run record
  top_eco_pin_edges). The new sessions moved such markers rather than
  removing them, and obstructing V6 along the edges did not stop the
  router from taking such a via. With no M7 capacity at the lanes' side
  edges (e60c4dc) the detailed route is clean and the first ECO round
  passes (setup +20.3 ps, hold +5.0 ps after 1,112 hold buffers; 45 span
  drivers still over the round's slew aim, and 6 data pins over 320 ps at
  global route), as does the second (no marker, setup +20.3 ps, hold
  +9.0 ps); its stream and sign-off have not run. So the
  top has no routed slew figure on the new flow, and its last sign-off
  (release_build, 6d379c4) is OPEN on data slew (19 pins over 320 ps at
  SS, worst 397.8 ps).
- On the route of top_m7_corners, the AXI read path from `s_axi_araddr`
  to `s_axi_rdata` through two corner repeaters read -59.8 ps after
  extraction against +0.3 ps at global route; the ECO's sizing took it to
  +15.3 ps. Global route's estimate is optimistic on such long nets.
- The lane's calendar gates stay in one cluster at a macro's end; the worst
  pin of the tree keeps 15 ps to the SDC's 100 ps at SS.
- After an ECO the database holds pin access only for the pins the router
  worked out; a later plain `detailed_route` on it could stop on DRT-1231
  (every ECO round clears and rebuilds the catalog).
- `make signoff` has not yet run to its end in one invocation from an empty
  build folder; no release has been made. The release candidate took three
  invocations and stopped in the top's first ECO round.
- The sign-off's own latency figures remain the port sum split by design
  values, since its bench may not reach inside the design; `make
  check-latency` carries the measurement.
- The top's timing models carry no derates, uncertainty or exceptions, and
  list VDD and VSS as plain input pins (Itzehoe-FGX integration notes).
- A lane whose multiframe start comes a word or more after the first lane's
  joins a multiframe later after a core reset, which the four-state reset
  bench had to allow for with skews of 0 and 1 block; the specification's
  group-start example assumes the write sides were already on.
- The flow gives `scan_en`, `test_mode` and the reset pins two cycles at the
  top in the flow's SDC only. The sign-off modes hold them by case analysis,
  and the scan shift bench asserts that they change only in 10 ns shift
  cycles at least two core periods before a clock edge. The functional
  false paths on the scan ports rest on the integration rule that scan
  ports are used only in shift.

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
and its bad-input cases, the reference model's tests, the lane's flow through
global placement with the floorplan, scan and withdrawn-shape checks, and
`signoff run --early` on the placed lane and on the top's netlist.

`make` rebuilds both levels to GDS and collects the hand-off views in
`build/handoff`. `make signoff` does the same, then runs `signoff run` at
both levels and the project's own checks, and fails at the end on any miss.
It took about four and a quarter hours at 8 threads in the run record
release_build (the lane 2 h 15 min, the top 1 h 12 min, sign-off and our
checks 45 min), most of it in detailed routing and the ECO's routing at
both levels. Since then the ECO routes only its own nets: the lane's took
2 minutes at 4 threads in eco_held_nets, and the top's first round about 38
minutes at 8 threads in release_candidate, whose detailed route took 63
minutes. The lane's detailed route took 80 minutes at 8 threads there.
Where the ECO's route ends on markers of its own, `flow/lib/eco_sessions.sh`
runs it again in a new session, at most twice. Other targets: `make lane-place`, `make top-place`,
`make synth-study`, `make model`, `make check-flat`, `make
check-scan-shift`, `make check-reset-x`, `make gatesim-cases`, `make
check-latency`, `make check-latency-gates`, `make check-top-final`, `make
check-top-clock`, `make check-top-views`, `make check-lane`.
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
