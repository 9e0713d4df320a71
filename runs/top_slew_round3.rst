top_slew_round3: the first sign-off of the top on the current flow, and a third ECO round
=====================================================================================

The release candidate's build folder (run record release_candidate) held
the lane from that run and the top whose two ECO rounds passed on the
route with no M7 capacity at the lanes' side edges (run record
top_eco_pin_edges, e60c4dc). The folder's clone was brought to 3408524,
whose flow files have the same content as e60c4dc's, so that no stage's
stamp changed, and ``make signoff THREADS=6`` was run there with an empty
HOME (02:57 to 04:10, 73 minutes). It streamed the top, wrote the hand-off
views, ran ``signoff run`` at both levels and our own checks. This was the
first sign-off of a top built on the current flow.

Sign-off
--------

The lane reads SIGNOFF PASS, 29 checks, as in release_candidate.

The top reads SIGNOFF FAIL, 27 checks passing (DRC among them, in
1,675 s), with three checks not passing::

   FAIL  crossings    3 of 4 items passed, 48 s
           fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_lane7.scan_in[1] (core_clk). ...
   OPEN  electrical   11 of 13 items passed, 191 s
           fail slew/func/SS: 2 pins over; worst client_id[68]$_DFF_P_/D 0.3329 ns (at most 0.32), _06427_/A 0.3305 ns (at most 0.32) [open: ...]
   FAIL  record       15 of 20 items passed, 0 s

``record`` compares the figures with runs/signoff.csv, whose top row is
still release_build's; it is rewritten by a ``--record`` run. Other
figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - release_build
   * - setup slack, SS (ps)
     - +26.8
     - -0.2
   * - hold slack, FF (ps)
     - +9.0
     - +8.4
   * - data pins over 320 ps at SS
     - 2 (worst 332.9 ps)
     - 19 (worst 397.8 ps)
   * - IR drop
     - 1.33%
     - 1.25%
   * - clock slew (ps)
     - 43.7
     -
   * - power (mW)
     - 289.5
     -
   * - wire (um), M7 share
     - 393,654, 74,446 on M7
     - 426,800

The crossings are the scan inputs. Since the functional SDC of both levels
takes the scan ports out of timing, sign-off takes ``scan_in`` as
asynchronous, and at
the top each bit enters a lane, whose Liberty view cannot show that the
lane's scan multiplexers deselect it with ``scan_en`` = 0. The lane's own
crossings check, which sees those multiplexers, finds no crossing from
``scan_in``. The top's configuration now lists them as a static crossing in
the functional mode, with that reason (23a4aff); ``signoff run
signoff/fgx_top.toml --only crossings`` on this build then passes, 5 of 5.

Our own checks all pass but one: the top's timing model at FF::

   FAIL setup_rising fast axi_aresetn fall to axi_clk: model 45.1 ps, routed top 42.6 ps
   FAIL top views fast: 1 of 7573 arcs off or missing, worst difference 2.54 ps (at most 2.0)

The check read one path a port and clock, the worst slack's. The reset
ports are bounded by ``set_max_delay -ignore_clock_latency``, whose slack
leaves out the capture clock's delay, so that path need not have the
largest setup margin. Read over every endpoint (9d63220), the check passes
on this build: FF within 1.24 ps, SS within 1.72 ps. The check's bad-input
case (a doctored model) still fails as it should.

Flat timing on this build: register to register, setup +32.2 ps at SS and
hold +2.3 ps at FF.

The two slow pins
-----------------

Both pins are single sinks of spans that the second ECO round did not
change or left under its aim of 272 ps, on its reading of the first
round's extraction. Their routes are the same after the second round as
before it (from the DEF of each database); their capacitance is not::

   net      driver             route (um)                  cap (fF)       slew at SS (ps)
   net3634  place3635 BUFx6f   M4 58-62, M5 124, M6 0-4   34.6 -> 42.1   277.6 -> 332.9
   net2859  place2860 BUFx3    M2 19, M3 122               21.3 -> 30.0   217.2 -> 330.5

(net3634's driver was a BUFx4 before the second round, which upsized it
on its reading of 256.6 ps.) The second round routed 2,764 nets again, and
the new wires that came to run beside these spans added 22% and 41% to
their capacitance. The flow's extraction gives the same slews as sign-off
(332.9 and 330.5 ps), so the miss is seen in the flow, but only after the
last round.

A third round
-------------

The ECO now runs a third round, the same as the second, on the second's
extraction (d62593e, top.mk and flow/fgx_top/eco.tcl). Its first trial
stopped at once: the span repeaters took the name ``span_repeater_0``
again and the new net came out null (``[ERROR ODB-0440] Attempt to
connect iterm _06427_/A to a null net``); a repeater now takes the next
free name (0c78ead).

The trial, on this build's top, at 4 threads, with the flow files of
0c78ead (by hand, outside make)::

   before the ECO: setup 20.3 ps on 0 endpoints, hold 9.0 ps on 0 endpoints
   ECO span drivers upsized: 19, still over: 6
   ECO span repeaters: 5
   ECO buffers: 15, cells resized by timing repair: 0, Vt swaps: 0
   ECO nets rerouted: 1372
   ECO nets held: 23665
   ECO route violations: 0 on the nets it routed, 0 spacing against a tree net's rule, 0 between nets it left as they were
   worst setup slack (ps): 16.8
   worst hold slack (ps): 8.3

It took 1,409 s. scripts/span_slew.tcl on the result's extraction:

.. list-table::
   :header-rows: 1

   * - Database
     - Pins over 320 ps
     - Pins over 250 ps
     - Worst (ps)
   * - after the second round
     - 2
     - 157
     - 332.9
   * - after the third round (trial)
     - 0
     - 131
     - 298.0

The third round's own reroute (1,372 nets) can in turn slow a span that
it did not change; in this trial none came near the limit (the worst,
``u_lane3/pcs_data[107]``, 298.0 ps, 22 ps in hand). The trial was not
streamed or signed off; the release run makes the top with this round
(run record release_1_0).
