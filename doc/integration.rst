Itzehoe-FGX integration notes
=============================

Itzehoe-FGX is one hard block, ``fgx_top``, of 370.656 x 247.080 um on ASAP7.
It receives a FlexE group of up to eight 100G PHYs on its south edge, removes
their skew and delivers 16 tagged 66b blocks a cycle on its north edge. It
holds eight instances of the hardened lane partition ``fgx_lane`` (80.136 x
108.540 um each) in two rows of four, and its own logic in the bands and
channels between them. Ports, registers and their timing are defined in
*Itzehoe-FGX interface*, and the reasons for the numbers below are in
*Itzehoe-FGX specification*.

Hand-off views
--------------

``make`` (or ``make handoff``) builds both levels to GDS and collects the
views in ``build/handoff``. The table says how each view is made and what
it was checked against. Figures marked release_1_2 come from the run
record of that name, in which one ``make signoff`` rebuilt both levels from
an empty build folder, wrote these views and ran every check named here,
the top's timing models and their check included.

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Checked against
   * - ``fgx_top.gds``
     - the top's stream (``make top-gds``): KLayout writes the routed top's
       DEF with the kit's cells and the lane's GDS as the cell of every
       lane. The kit has no layout for the register file, so its cells are
       empty.
     - sign-off DRC (3 of 3) and LVS on it, and the search for the withdrawn
       macro shape (release_1_2)
   * - ``fgx_top.lef``
     - ``flow/lib/top_abstract.tcl`` on the routed top:
       ``write_abstract_lef -bloat_occupied_layers``, with M7 obstructed
       only outside the reserved tracks and V6 and V7 obstructed
       (*Layers and the M7 reservation*)
     - read back against the routed top (``make check-top-abstract``), and
       a neighbour's bus routed across it and held to the kit's DRC deck
       (``make check-neighbour-bus``), both below
   * - ``fgx_lane.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed lane
       (``flow/lib/views.tcl``)
     - every stage of the top was placed and routed on it, and the top's
       DRC and LVS read it beside the lane's GDS (release_1_2)
   * - ``fgx_lane_slow.lib``, ``fgx_lane_typical.lib``,
       ``fgx_lane_fast.lib``
     - ``write_timing_model`` on the routed lane with its SPEF, one corner a
       session, from the lane's constraints without a driving cell, with
       supply pins (below)
     - the top's sign-off times the lanes by them, and flat timing
       (``make check-flat``) times the whole block with the lane's netlist
       and SPEF instead: register to register, setup +31.9 ps at SS and
       hold +2.1 ps at FF (release_1_2)
   * - ``fgx_top_slow.lib``, ``fgx_top_typical.lib``, ``fgx_top_fast.lib``
     - ``write_timing_model`` on the routed top with its SPEF and the lane's
       model of the same corner, one corner a session, from the top's
       constraints without a driving cell, with supply pins (below)
     - every arc against the routed top's own timing at the same corner,
       within 2 ps (``make check-top-views``, below)
   * - ``fgx_top.v``, ``fgx_lane.v``
     - ``write_verilog`` on each routed database; the lane's without its tap
       cells
     - sign-off's equivalence, LVS and gate-level bench read the same
       databases, and pass at both levels (release_1_2)
   * - ``fgx_top.spef``, ``fgx_lane.spef``
     - OpenROAD's extraction with the kit's rules at the end of each
       level's ECO. The kit has one set of rules, so one file serves every
       corner, and the top's leaves the lanes as black boxes.
     - flat timing reads both. Sign-off extracts afresh and does not read
       them.
   * - ``fgx_top_func.sdc``, ``fgx_top_shift.sdc``, ``fgx_lane_func.sdc``,
       ``fgx_lane_shift.sdc``
     - ``write_sdc`` after each level's committed sign-off mode is read on
       its routed database (``flow/lib/mode_sdc.tcl``), so every port
       budget stands as a number and the files read without the sign-off
       tool
     - sign-off's constraint and timing checks in both modes at every
       corner read the committed files that they came from
   * - ``fgx_lane.sdc``
     - ``write_sdc`` after the lane's flow constraints are read on the
       routed lane, with ``scan_en`` and ``test_mode`` free
     - sign-off of the lane reads the committed files that it came from
   * - ``fgx_lane.pins``, ``fgx_top.pins``
     - committed; the top's is generated for the lane's abstract by ``make
       top-pin-plan``
     - the floorplan checks of both routed levels, whose pin lines pass
       (release_1_2)

Release 1.0.1 changes two kinds of view and leaves the layout as it was.
Compared file by file with release 1.0's hand-off folder (run record
release_1_0_1):

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.0
   * - ``fgx_top.lef``
     - M7 obstructed only outside the reserved tracks (362 rectangles for
       one), V6 and V7 obstructed over the block (none before). Pins,
       outline and every other layer's obstruction are unchanged.
   * - the six ``.lib`` files
     - ``VDD`` and ``VSS`` as supply pins with a ``voltage_map``, and each
       signal pin related to them. Every arc and table is unchanged.
   * - ``fgx_top.gds``, ``fgx_lane.gds``
     - the same layout (only the stream's time stamps differ)
   * - ``fgx_top.spef``, ``fgx_lane.spef``
     - the same but for the ``*DATE`` line
   * - ``fgx_lane.lef``, both netlists, every SDC, both pin orders
     - none (the same files)

Release 1.1 patches the top's logic and adds rail feeds to its grid, and
leaves the lane as it was. Compared file by file with release 1.0.1's
hand-off folder, on the clean rebuild of run record release_1_1:

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.0.1
   * - ``fgx_top.v``
     - the group-start patch: 18 cells added, 8 removed, four input pins
       moved (``flow/fgx_top/patch.tcl``); every other cell keeps its name,
       size and place
   * - ``fgx_top.gds``
     - the patch's cells and the 436 nets that its session routed again,
       and the rail feeds (7 via stacks and 151 M3 jumpers on VSS, M2 to
       M5, inside the die)
   * - ``fgx_top.spef``
     - the nets routed again
   * - ``fgx_top_slow.lib``, ``fgx_top_typical.lib``, ``fgx_top_fast.lib``
     - the same 3,786 arcs with the same pins (``scripts/compare_lib_arcs.py``);
       values change where the patch's session routed a net again, by
       up to 16 ps (``client_id[155]``'s clock to output at SS) and 11 ps
       (``core_rst_n``'s setup at SS), and the clocks' insertion by 0.15 ps
       at most
   * - ``fgx_top.lef``, every SDC, both pin orders, and every lane view
       but the lane's GDS and SPEF
     - none (the same files): pins, pin order, outline and abstract are
       unchanged
   * - ``fgx_lane.gds``, ``fgx_lane.spef``
     - the same layout (KLayout's ``LayoutDiff``) and parasitics; the
       files differ in time stamps alone

The committed SDC files source the sign-off tool's own procedures
(``/opt/signoff/sdc.tcl``), which turn each port budget into an input or
output delay from the mean clock arrival at the registers. The hand-off
files are written out from them and stand alone. Their delays refer to a
register's clock pin inside the level (``-reference_pin``), so they serve
the level's own netlist with its parasitics. At the chip, the timing models
take their place.

Every timing model, the lane's and the top's, gives ``VDD`` and ``VSS`` as
supply pins (``pg_pin`` with ``pg_type`` ``primary_power`` and
``primary_ground``), with a ``voltage_map`` of ``VDD`` at the corner's
voltage and ``VSS`` at 0 V, and every signal pin names them as its
``related_power_pin`` and ``related_ground_pin``. ``write_timing_model``
gives them as plain inputs, which a timer takes for signal pins, so
``flow/lib/views.tcl`` writes them again. OpenSTA reads each model with no
warning about them, and they carry no timing.

.. list-table::
   :header-rows: 1

   * - Model
     - ``VDD``
   * - ``*_slow.lib``
     - 0.63 V
   * - ``*_typical.lib``
     - 0.70 V
   * - ``*_fast.lib``
     - 0.77 V

The corners are slow (SS, 0.63 V, 100 C), typical (TT) and fast (FF). The
deskew macro ``fakeregfile_64x64`` has a typical view only, which the SDC
derates by 10% at every corner. The following figures therefore rest on
that view and are estimates: every timing figure of a path through the
macro (the lane's read cycle, its setup at sign-off and flat timing), the
insertion of the lanes' trees, whose macro clock pins load them with the
typical view's capacitance at every corner, and every power and IR drop
figure. The port arcs of both levels' models do not pass through the macro,
because every lane port is registered next to its pin.

Timing models of the top
------------------------

Each model is written by ``flow/lib/views.tcl`` in a session of its own,
with one corner's cells, the lane's model of that corner and the routed
top's SPEF. ``constraints/fgx_top_views.sdc`` reads the flow's constraints
with the driving cell left out, because ``write_timing_model`` would add the
input buffer's delay to every arc. The clock tree is taken as built and its
clocks are propagated. ``make top-views`` writes the three models into
``build/fgx_top/views``.

A model holds a setup and a hold arc from ``core_clk`` or ``axi_clk`` at
every input that reaches a register, and a clock to output table over the
load at every output. The 28 AXI bits that the register file ignores have
no arc, nor do the three outputs that are tied (``s_axi_bresp[0]``,
``s_axi_rresp[0]`` and ``s_axi_rdata[15]``). The two reset pins have no hold
arc, since the SDC leaves their hold out. The arcs carry no derate, no
uncertainty and none of the SDC's exceptions, so chip integration applies
its own derates and uncertainty and these exceptions again:

* ``core_rst_n`` and ``axi_aresetn`` are bounded to one core cycle from the
  pin (``set_max_delay -ignore_clock_latency``), with hold left out.
* ``scan_en`` and ``test_mode`` are constant in each mode (0 in ``func``, 1
  in ``shift``).
* In ``func``, the scan ports carry nothing and are false paths.

``write_timing_model`` gives a clock's tree path (``min_clock_tree_path``
and ``max_clock_tree_path``) as the arrival at the clock pin of the lane
that holds the earliest or the latest register, without the lane's own
insertion. In release_build, at SS, it wrote 202.6 to 230.5 ps for
``core_clk``, while the block's registers were reached at 323.7 to
523.2 ps, and a chip's tree
balanced to the first figure would reach the block almost 300 ps late. The
view script therefore writes these arcs again with the insertion to every
register, the lanes' own included, without derates like the rest of the
model. The values for a rising clock edge (release_1_2) are:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 332.3 to 545.3
     - 253.4 to 410.7
     - 210.0 to 336.1
   * - ``axi_clk``
     - 406.9 to 441.2
     - 302.0 to 327.6
     - 239.8 to 260.8

``make check-top-views`` checks each model against the routed top with its
SPEF at the same corner, in a session of its own with the same cells, lane
models and constraints, and the derates removed. For every input and clock
it takes the worst path from the port (for the two reset pins, bounded by
``set_max_delay -ignore_clock_latency``, the largest margin over every
endpoint's path, since their slack leaves the capture clock out), and compares
the data delay less the capture clock's network delay plus the library's
setup or hold time with the model's arc. For every output it compares the
arrival at the port with the model's table at the SDC's 10 fF, and for each
clock the earliest and the latest arrival at a register, with the lane's
own insertion added, with the tree path. An arc that differs by more than
2 ps, that only one side has, or a check that does not run, fails. Before
the three corners it runs on a copy of the slow model that
``tests/cases/top_views_bad.sed`` spoils in three places (a setup arc far
off, an output without its arc, and the tree path as
``write_timing_model`` gives it), and expects each to fail.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs compared
     - Largest difference
     - Result
   * - SS
     - 7,572
     - 1.27 ps
     - PASS
   * - TT
     - 7,572
     - 1.02 ps
     - PASS
   * - FF
     - 7,572
     - 0.94 ps
     - PASS

These are ``make check-top-views`` on the routed top of release_1_2. In
a trial at SS with a tolerance of 1 ps, every arc further off was a clock
to output arc, which the model read up to 1.5 ps early at the 10 fF load,
between its table points of 5.76 and 11.52 fF. Every setup and hold arc
agreed within 1 ps there (a trial on release_build's top, not repeated).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - lanes, aligner, sequencer, status, PCS and client stages
   * - ``axi_clk``
     - 1818 ps
     - 10 ns
     - AXI4-Lite register file

The chip's clock unit divides ``axi_clk`` from ``core_clk`` and must deliver
both with aligned rising edges at the block's pins. The SDC creates both
clocks on their ports from time 0 and times every path between them as
synchronous, with no exception, so any skew between the two pins comes out
of those paths. Setup uncertainty is 27 ps and hold uncertainty 8 ps.

The hand-off timing models do not show the paths between the two clocks, so
the skew that the block tolerates between its ``axi_clk`` and ``core_clk``
pins is stated here. ``make check-clock-pin-skew`` reads the final top with
its SPEF at SS and FF under the functional constraints and takes the worst
setup and hold slack of the paths each way. An ``axi_clk`` edge that comes
late at its pin costs the hold slack of the paths from ``core_clk`` and the
setup slack of the paths to ``core_clk``, and an early one the other two,
so the smaller of each pair is the skew allowed that way, on top of the
uncertainty above. The SDC reserves none of it. The figures belong to the
signed-off layout of each release; release 1.2's (run record release_1_2)
are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``axi_clk`` later than ``core_clk``
     - ``axi_clk`` earlier than ``core_clk``
   * - SS
     - up to 65.1 ps (hold from ``core_clk`` 65.1 ps, setup to
       ``core_clk`` 351.1 ps)
     - up to 50.6 ps (hold to ``core_clk`` 50.6 ps, setup from
       ``core_clk`` 56.3 ps)
   * - FF
     - up to 35.2 ps (hold from ``core_clk`` 35.2 ps, setup to
       ``core_clk`` 626.4 ps)
     - up to 15.1 ps (hold to ``core_clk`` 15.1 ps, setup from
       ``core_clk`` 411.7 ps)

So the chip's clock unit must deliver ``axi_clk`` within 15.1 ps before
and 35.2 ps after ``core_clk`` at the block's pins, the FF figures being
the smaller.

Inside the block, the top's tree reaches each lane's ``core_clk`` pin
earlier than the top's own registers by about the lane's insertion, and
``axi_clk`` is balanced to ``core_clk`` at the registers. The top's clock
check (``make check-top-clock``) measures this with the SDC's derates at
every corner, and passes in both modes at SS, TT and FF (release_1_2, the
functional mode's figures):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` registers (ps)
     - ``axi_clk`` registers (ps)
     - Port registers from the mean
     - Skew at the lanes' clock pins
   * - SS
     - 446.2 to 506.2, mean 467.2
     - 454.1 to 472.1, mean 461.5
     - 30.4 ps (limit 45.5)
     - 21.8 ps
   * - TT
     - 331.8 to 367.0, mean 347.9
     - 328.7 to 343.7, mean 334.7
     - 16.3 ps
     - 15.5 ps
   * - FF
     - 265.4 to 292.7, mean 281.6
     - 256.4 to 270.3, mean 261.7
     - 16.2 ps
     - 11.9 ps

A chip's tree should balance both clock pins to the insertion of the top's
model at each corner. Every port budget counts from the mean arrival at the
registers, so a pin that is clocked earlier or later than that gives the
difference to its paths outside the block.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Seen by the logic
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - 3 cycles after the pin at the top, 5 at the lanes, at both edges
   * - ``axi_aresetn``
     - 16 ``axi_clk`` cycles
     - 3 cycles after the pin, at both edges. The first AXI transfer can be
       accepted in the fourth ``axi_clk`` cycle after the release.

Both resets are active low and asynchronous at the pins. Each is
synchronized in both directions by three plain flops of its own clock, so
the clocks must run during reset. ``test_mode`` at 1 routes the pins around
the synchronizers for the tester. The sign-off modes bound each reset pin
to one core cycle (909 ps) from the pin, which also covers that bypass, and
leave hold out. The flow's own constraints give the pins two cycles,
because the bypass serves only the 10 ns shift. What a reset of one domain
alone does is stated in *Resets* of the interface.

Ports
-----

The SDC drives every input with ``BUFx4_ASAP7_75t_R`` and loads every output
with 10 fF. Budgets are the delays outside the block, counted from the mean
arrival of the pin's clock at the top's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Edge, layer
   * - ``pcs_data[1055:0]``, ``pcs_valid[7:0]``
     - ``core_clk``
     - 410 ps input
     - south, M5
   * - ``client_block[1055:0]``, ``client_id[255:0]``,
       ``client_slot[127:0]``, ``client_valid[15:0]``
     - ``core_clk``
     - 365 ps output
     - north, M5
   * - ``cal_ca``, ``cal_in_use``
     - ``core_clk``
     - 365 ps output
     - north, M5, at the central vertical channel
   * - ``s_axi_*`` (16-bit address, 32-bit data)
     - ``axi_clk``
     - 910 ps input and output
     - west, M4
   * - ``scan_in[17:0]``, ``scan_out[17:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 227 ps input and output, for the 10 ns shift
     - west, M4
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``axi_clk``
     - 227 ps input and output, for the 10 ns shift
     - west, M4
   * - ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_aresetn``
     -
     - resets as above
     - west, M4

Scan
----

The block has 19 scan chains, two in every lane and three in the top, which
are shifted at 10 ns on both clocks with ``scan_en`` and ``test_mode`` at 1.
Each chain has its own ports, and a chain never mixes clocks. The chains
invert, because the kit's scan flop has only an inverted output, so a value
comes out of ``scan_out`` inverted once for every flop that it passes. The
reset synchronizers, three flops for each reset, are in no chain. The
lengths are those of ``reports/scan_chains.txt`` of each level
(release_1_2), and ``make check-scan-shift`` shifted every chain at its
length in a gate-level simulation (release_1_2).

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
     - Clock
     - Flops
   * - ``scan_in[2i]``, ``scan_out[2i]`` (i = 0 to 7)
     - lane i, its chain 0
     - ``core_clk``
     - 1,669
   * - ``scan_in[2i+1]``, ``scan_out[2i+1]`` (i = 0 to 7)
     - lane i, its chain 1
     - ``core_clk``
     - 1,669
   * - ``scan_in[16]``, ``scan_out[16]``
     - top, core chain 0
     - ``core_clk``
     - 1,486
   * - ``scan_in[17]``, ``scan_out[17]``
     - top, core chain 1
     - ``core_clk``
     - 1,486
   * - ``scan_in[18]``, ``scan_out[18]``
     - top, register file
     - ``axi_clk``
     - 121

A full load takes 1,669 shift cycles, or 16.7 us at 10 ns. The lane's
chains are held to 1,700 flops and the top's to 1,500. In ``func``
the scan ports carry nothing: ``scan_en`` and ``test_mode`` are held at 0,
chip integration drives ``scan_in`` and samples ``scan_out`` only while the
tester shifts, and the functional constraints make them false paths. The
flow's own constraints time ``scan_en`` and ``test_mode`` at the functional
clock over two cycles, only so that the paths behind the clock gates are
timed.

Pins
----

The pin order is committed in ``pins/fgx_top.pins``, generated by ``make
top-pin-plan`` for the lane abstract (now 80.136 x 108.540 um on a die of
370.656 x 247.080 um). It must be regenerated whenever the lane's size
changes, and the top's floorplan refuses a plan made for another size.

The south edge carries the PCS lanes in lane order with lane 0 westmost. Lane
2k takes the west half of column k and lane 2k+1 the east half, so lane 2k+1's
bus crosses lane 2k. The north edge carries client lanes 2i and 2i+1 (blocks
0 and 1 of PHY lane i) over the same span as PCS lane i. Within a lane the order is block 0,
valid, block 1, west to east in columns 0 and 1, and reversed in columns 2
and 3, which are mirrored.

.. list-table::
   :header-rows: 1

   * - PHY lane
     - Span on the south and north edges (um from the west corner)
   * - 0
     - 15.1 to 53.2
   * - 1
     - 55.2 to 93.2
   * - 2
     - 107.2 to 145.3
   * - 3
     - 147.3 to 185.4
   * - 4
     - 199.4 to 237.5
   * - 5
     - 239.4 to 277.5
   * - 6
     - 291.5 to 329.6
   * - 7
     - 331.6 to 369.6

``cal_ca`` and ``cal_in_use`` sit on the north edge at 191.9 to 192.9 um.
The west edge holds, from south to north, the scan ports of the bottom row's
lanes and ``scan_in[16]``/``scan_out[16]``, the AXI write channels, then
``scan_in[18]``, ``axi_aresetn``, ``axi_clk``, ``core_clk``, ``core_rst_n``,
``scan_en``, ``test_mode`` and ``scan_out[18]`` at the central channel, the
AXI read channels, and the scan ports of the top row's lanes with
``scan_in[17]``/``scan_out[17]``. The east edge has no pins.

Layers and the M7 reservation
-----------------------------

The lanes route on M1 to M6 and the top's signals on M1 to M7. M8 and M9
carry power only. Lanes 0 to 3 (columns 0 and 1) are placed R0 and lanes 4
to 7 (columns 2 and 3) MY.

In every 3.072 um of the block's width (48 M7 tracks) the first 16 M7 tracks
are obstructed for the block's full height. They are kept for a
neighbour's buses, and no top wire or via uses them. The top's floorplan
script places the obstructions, and the routed top's floorplan check
counts 120 whole periods, each with 16 obstructed tracks (33.4% of the M7
tracks), and no supply wire in them (release_1_2). A neighbour's bus may
use those tracks across the whole block, over the lanes too, since the
lanes route on M6 and below. The part period at the east edge has its 16
tracks reserved as well, which makes 1,936 tracks in all.

The abstract ``fgx_top.lef`` shows the reservation. Every layer that
holds a shape of the top is obstructed over the whole block, as
``write_abstract_lef -bloat_occupied_layers`` writes it, except M7. On M7
there is one obstruction over each run of tracks between two reserved
corridors, and a separate one, a wire wide, over the track beside each
corridor. The kit's spacing table asks 0.072 um from wide metal, so one
obstruction up to the corridor would keep a router off the corridor's
outer tracks, which lie at the minimum spacing of 0.032 um from the top's
own. V6 and V7 are obstructed over the whole block, since a bus across it
needs no via there. Release 1.0's abstract obstructed the whole of M7 and
left no track for a neighbour.

``make check-top-abstract`` reads the abstract back with the routed top.
It finds the 16 reserved tracks of every period open from the south edge to
the north edge, with no obstruction within the spacing table's distance of
their wires, and every M7 wire, strap and via shape of the top under an M7
obstruction. It then reads release 1.0's abstract
(``tests/cases/top_abstract_bloated.lef``) and must fail on it.
``make check-neighbour-bus`` places the abstract as a fixed block on a test
die with a band above and below it, and routes a bus of one net on each
reserved track of ten periods (0, 15, 30 and so on, the last whole period
and the part period, 160 nets) from the die's south edge to its north edge
with OpenROAD's global and detailed routers on M6 and M7. The bus is
streamed with ``fgx_top.gds`` as the block's cell, and the kit's DRC deck
runs on windows round the bus wires over the block (M5 to M9 and their
cuts), beside the same windows of the top alone. The deck flags the top's
own via arrays in those windows (143,413 markers, the same classes that
sign-off's DRC accepts as a stock block's), so the check passes when the
bus adds no marker. On release 1.0's abstract the bus is left with routing
violations. The bus is a sample because a detailed route of every third
period (656 nets) took 19 minutes, and the readback covers every track.

Supplies and IR drop
--------------------

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - lane
     - M1, M2
     - rails of 0.018 um on the 0.54 um rows
   * - lane
     - M5
     - 0.12 um at a 2.7 um pitch, and at 2.16 um over the macros down to
       their M4 rails
   * - lane
     - M6
     - 0.288 um at a 5.4 um pitch, the lane's supply pins
   * - top
     - M1, M2, M5, M6
     - rails as in the lane, and M5 and M6 straps at a 5.4 um pitch, in the
       bands and channels
   * - top
     - M7
     - a VDD and a VSS strap of 0.544 um in the free part of every second
       reservation period (6.144 um), landing on the lanes' M6 pins
   * - top
     - M8, M9
     - 2 um with 1 um spacing, so each rail repeats every 6 um, supply pins
       on M9

The vias from M6 to M7 and from M8 to M9 use a widened cut pitch, which the
kit's via spacing rules need.

From release 1.1 the top also has rail feeds on the north band's lowest VSS
rail, which the grid generator left without a strap where the band meets
the lanes' halo: repeated M5 via stacks, and M3 jumpers with a VIA23 at each
end to the next VSS rail, added to the routed top by the flow's last stage
(``7_feed``, ``flow/lib/rail_feed.py``, report
``build/fgx_top/reports/7_rail_feed.txt``). They are supply shapes inside
the die, on M2 to M5, and change no pin, obstruction or strap of the top's
views.

The block is fed from bumps at a 40 um pitch in a checkerboard of VDD and
VSS centred on the die, 54 bumps with 16 um pads. Sign-off feeds the grid
at points every 2 um along each M9 strap of the bump's net whose whole
width lies under a pad, 567 points for VDD and 567 for VSS. They are
committed in ``signoff/fgx_top_power.toml``, written by
``scripts/bump_sources.py`` from the routed top's DEF, and ``make
check-power-sources`` fails when the committed points differ from the
routed top's straps. It passed in release_1_2. A chip whose bumps sit
elsewhere must repeat the drop analysis with its own feed points.

The static drop of 3% a rail is shared between the levels, because their
drops add: at most 1.0% in a lane below its M6 pins, and at most 2.0% in the
top from the bumps to the lanes' pins. These are the specification's
limits for each level's sign-off.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
   * - lane, below its pins
     - 1.0%
     - 0.31%
     - 0.30%
   * - top, from the bumps
     - 2.0%
     - 0.91%
     - 0.90%
   * - sum
     - 3.0%
     - 1.22%
     - 1.20%

The drops are sign-off's static analysis at TT (release_1_2), with
sign-off's power of 31.4 mW for a lane and 259.8 mW for the block with its
lanes. Both power figures and all drops rest on the
register file's typical-only view and are estimates.

Management order
----------------

The hardware does not check these rules, which *A/B switch sequencer* and
*Registers* of the interface state.

* Program ``OH_SPACING`` before any lane is enabled. The core takes a new
  value only while no lane is enabled and the group has no member.
* To add a PHY, set its ``LANE_EN`` bit and wait until ``GROUP_STATUS``
  shows the lane as a member. Only then may the far end request the
  calendar that gives the PHY slots.
* Write ``LANE_EN`` only while no calendar request is pending.
* Retry a refused lane (``ADD_REFUSED``, refused bits of ``GROUP_STATUS``)
  by writing ``LANE_EN`` with its bit still at 1.
* To remove a PHY, the far end first switches to a calendar without its
  slots and leaves none in the other calendar. Then clear its ``LANE_EN``
  bit, and the lane leaves at the next group multiframe boundary.

The far end switches calendars when the CA that it receives (``cal_ca``, 0
for A and 1 for B) equals its CR, and it changes C no later than frame 30 of
a multiframe. It should trust CA only after the receiving group has run for
a multiframe, because ``cal_ca`` reads as calendar A during a core reset. The
interface does not state this last rule yet.

Sign-off
--------

The block is signed off. In release_1_2, one ``make signoff`` from an empty
build folder gave SIGNOFF PASS at the lane (28 checks, the record check
writing the figures) and at the top (29 checks), and ``signoff run
--release`` on that build reads SIGNOFF PASS at the lane (29 checks) and at
the top (30 checks), with nothing pending. Among the top's checks are
DRC and LVS on the GDS with the lanes merged, equivalence, data slew (worst
278.5 ps at SS against 320 ps), setup (+32.4 ps) and hold (+7.5 ps) in both
modes at every corner, the clocks' port skew, IR drop, and the lane's own
verdict. What the sign-off leaves out, and what rests on estimates, is said
above and in the README's open items. The views above come from the routed
databases of release_1_2; a change of either level's layout makes ``make``
write every view again.
