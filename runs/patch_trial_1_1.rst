patch_trial_1_1: the group-start patch on release 1.0.1's routed top
====================================================================

Release 1.1 changes the group start (design review row M9) by a patch on
release 1.0.1's routed top instead of a new place and route. This record is
of the patch stage's trial on a copy of the build of the run record
release_1_0_1, taken when that run had finished its top's third ECO round.
The stage ran as ``make top-patch THREADS=4`` with the copied ``6_final``
databases of both levels given to make as done (``-o``), since the flow
files that the patch stage adds change those stages' stamps. It is a trial
of the stage and not the clean rebuild that release 1.1 needs.

The patch
---------

``scripts/start_patch.py`` simulates the routed netlist (``6_final.v``) on
8,192 random register values, with the marker counts drawn near their
limit, and finds by their values the nets that carry the old wait term or-ed
with the expiry term, the expiry term itself and each lane's valid marker.
In release 1.0.1's top the old term is formed by an ``AO21`` and an
``AOI21`` (``_09646_``, ``_09679_``) whose ``A1`` and ``A2`` inputs carry
its two halves. The patch builds each lane's new term from its valid marker
and the ``QN`` outputs of its ``enabled``, ``members``, ``refused`` and
status ``loss_of_signal`` registers (a ``NAND3`` and an ``OR3`` a lane),
joins them in two ``AND4`` cells, moves the four ``A1`` and ``A2`` pins to
them, and removes the eight cells that then drive nothing. All 18 new cells
are SLVT. The same patch came out of the netlist at global route, at the
end of the ECO rounds and at synthesis.

Two runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Nets routed again
     - Route
     - Sign-off slack (setup SS, hold SS, hold FF)
   * - release 1.0.1, before the patch
     - 4c227eb
     -
     -
     - +23.8, +11.1, +8.3 ps
   * - first trial
     - 88de597 with the generated patch
     - 851 (730 in sign-off's count)
     - 0 violations, 13 min 23 s
     - +24.9, -5.2, -0.5 ps
   * - second trial, clock nets held
     - b70aefb
     - 820 (693)
     - 0 violations
     - +18.9, +2.8, +5.7 ps

In the first trial the ECO freed every net of the cells within 2 um of the
patch's cells, clock nets among them, and the router took a client-stage
clock leaf a longer way. Its registers' clock came 15 ps later at FF
(274.8 to 289.9 ps at ``client_block[38]``), and sign-off read::

   fail hold/func/SS: -0.00524 ns (at least 0), u_lane0/cli_block[48] to client_block[48]$_DFF_P_/D; 16 of 7323 endpoints miss
   fail hold/func/FF: -0.000493 ns (at least 0), u_lane0/cli_block[38] to client_block[38]$_DFF_P_/D; 2 of 7323 endpoints miss

The patch round now keeps the tree's wires, as ``[frozen]`` keeps its cells
(``flow/lib/eco.tcl``, ``nets_near``). The second trial's sign-off, run with
``--only slack,frozen,equiv``::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        30 of 30 items passed
   figures: cells_added=18 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=693
            setup_slack_func_SS_ns=0.018906 hold_slack_func_SS_ns=0.002837 hold_slack_func_FF_ns=0.005744

``[frozen]`` keeps ports, pins, pin order, outline, clock tree and
placement, with the eight removed cells listed. The worst hold at SS is now
at the same client-stage registers, +2.8 ps (+11.1 before the patch), and
the worst setup is the AXI read path, +18.9 ps (+23.8 before), whose nets
pass near the patch's cells. The patch's own path, ``members[2]`` to
``aln_read[7]``, reads +20.8 ps.

The full sign-off of the second trial's top (``signoff run
signoff/fgx_top.toml -j 4``, the locked limits beside the checkout, after
``make handoff`` with the same ``-o`` options) passes 28 checks, frozen,
equiv, slack, rtl, structure, crossings, drc, lvs, gatesim, bench, coverage
and mutants among them, and fails three::

   FAIL  ir           1 of 2 items passed, 811 s
         fail drop/VSS: 2.602 % (at most 2), 18.2 mV at hold14568 (365.283, 238.14)
   FAIL  levels       0 of 1 items passed, 0 s
         fail fgx_lane: build/signoff/fgx_lane/report.json says PASS, but changed since: rtl/fgx_top.v, rtl/fgx_group_aligner.v, rtl/fgx_core_status.v
   FAIL  record       19 of 20 items passed, 0 s
         fail bench_cycles: 2409, recorded as 5093 (within 102)
   figures: ... synth_cells=8907 cell_area_um2=2715.2 wire_length_um=3.9403e+05 power_mw=291.05 period_ns=0.909 setup_slack_ns=0.018906 hold_slack_ns=0.002837
   SIGNOFF FAIL fgx_top (not signed off): 28 passed; failed: ir, levels, record; not applicable: antenna, rebuilt, faults

The levels failure is the trial's own: the lane's sign-off report was
copied from the release run, whose checkout held release 1.0.1's top RTL.
The record failure is the bench's: its cycle count changes with the
group-start runs, and release 1.1 must record its figures anew
(``signoff/signoff.csv``).

Release 1.0.1's sign-off read 1.33% on VSS and 1.02% on VDD; the trial
reads 2.60% and 1.02%. The grid's special wires are the same shapes in both
databases. The power that sign-off takes from its workload
(``test=workload``), as the IR check reads it instance by instance, has
grown from 289.53 to 291.05 mW in all, and in the
north band about twice over: the client stage's clock gates (for example
``clkbuf_gate_14_0_3``, 7.3 to 15.6 uW) and output buffers. Under release
1.0.1's rule that run started the group with one lane, and the other
lanes' clients stayed idle for a multiframe; now every lane delivers from
the start. The north-east corner is VSS's weakest node in both runs, and
it goes from 9.3 to 18.2 mV (the drop grows by up to 3 mV
along the whole north band). Release 1.1 cannot be signed off until the
corner's VSS feed is made stronger or the limit's basis is revised, and
release 1.0.1's own drop under full traffic is expected to be about the
same, since its lanes' clients all run once the group is up.

Our own checks on the second trial, on its final netlist and database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-patch``
     - the unpatched top differs from the new RTL in 86 flops and the bad
       patch fails; the patched top matches the new RTL's synthesis in all
       3,064 flops and 1,518 outputs on 8,192 random vectors, and the patch
       reads back with 0 failures
   * - ``check-reset-x``
     - 0 failures at both levels at the wider skews, traffic on all eight
       lanes after every reset
   * - ``check-top-final``
     - 13 passed, 0 failed (SLVT 2.4% of 22,281 cells)
   * - ``check-latency-gates``
     - all nine runs pass, marker to release 2 and release to data 5
   * - ``check-group-start`` on the final netlist
     - all four runs pass, every lane joining with the group's first read
       in cycle 3460 (group_enable)


What was not checked
--------------------

* The trial ran on a copy of the release run's build, not in a clean
  rebuild; in the copy, make wrote the lane's views again from the same
  database, since the checkout's dates were newer.
* The wait term is found by random simulation. Sign-off's equivalence check
  proves the patched netlist against the new RTL's synthesis; the patch
  check (``make check-patch``) compares flop by flop on random values only.
