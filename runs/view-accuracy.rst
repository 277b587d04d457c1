View accuracy
=============

Release 6.0's ``make handoff`` stopped at the column product: its view check
failed at SS, ``rsp0_ready`` setup 16.6 ps and ``rsp2_ready`` hold 15.1 ps
pessimistic against the check's 15 ps, and the row product passed with
14.9 ps on ``rsp0_ready``. This record gives the cause, the change to the way
the timing views are written, a second and smaller difference that the first
had hidden, and the view checks on release 6.0's layouts with the new views.
The layouts, the constraints and the check are unchanged.

Sessions
--------

All on 2026-12-25, on release 6.0's four layouts in the release-6.0 run's
build folder, at SS unless named. Each compares three timings of the routed
cluster with the view check's constraints (``scripts/view_ports.sdc``, a
sharp clock edge on ``clk``, no port delay, no driving cell) and the
functional derates: the view; the router's own timer on the cluster with the
tiles' views (the session in which the view is written); and the flat
timing of ``scripts/flat_session.tcl`` in OpenSTA's ``sta`` (both netlists,
each tile with its own parasitics). They were scratch sessions in scripts
outside the repository; none of them is a check of the project.

Cause: inputs on one net switching at once
-------------------------------------------

On the column cluster the router's own timer gave ``rsp0_ready`` setup
-104.1 ps, the view's figure, and the flat timing -120.7 ps. The two worst
paths part after the input buffer. The router's runs through ``_34847_``
(AO221x1), ``_34848_``, ``_34851_`` (OA331x1, one net on A1 and B1),
``remap10830`` and ``_34853_`` (OA332x1, one net on A1, B1 and C1) and
arrives at 286.2 ps; the flat timing's worst arrives at 274.7 ps. On the
capture clock the test clock mux ``_21897_`` (OA222x2, ``clk`` on B2 and C2,
``scan_clk`` on A2 and C1) took 21.6 ps in the router and 26.5 ps flat. The
Liberty tables of every arc were the same in both (``report_dcalc``); the
router adds a term of its own at each gate whose inputs carry one net, for
inputs switching at once: 4.34 ps on the falling arc from A1 of
``_34851_``, on a table value of 50.97 ps. The router hook
``time_inputs_one_by_one`` turns that term off (its command and the router's
message are in the tools' README, Router hooks). On a lone OA331x1 with one
net on A1 and B1, OpenROAD (the sign-off command's timer) and the router
with the hook gave the same delays, and the router without it 3.09 ps more
on the rising arc and 4.31 ps on the falling one. Synthesis leaves such gates
everywhere: 4,585 in the row cluster's netlist, 4,618 in the column's and
2,501 in the tile's, mostly AO32x1, OA332x1 and OA331x1 with one net on two
or three inputs.

Against the flat timing at SS, the row cluster's release-6.0 views read
every setup arc 0.0 to 14.9 ps pessimistic (median 5.1 ps) and every hold
arc 0.0 to 9.4 ps (median 3.4 ps); the clock mux lies on every arc's clock.
Views of the same layout written with the hook read setup -2.3 to 0.0 ps
(median -0.1 ps) and hold -0.2 to +0.1 ps.

Tile views written with the hook have the same port arcs as before; only
the tile's minimum period falls, from 910.99 to 907.54 ps in
the row tile and from 887.31 to 886.85 ps in the column tile. Both clusters
laid out again with ``make finish LEVEL=vis_cluster`` on those tile views,
at eight threads, gave the same DEF, netlist, parasitics and GDS as
release 6.0, byte for byte.

A second difference: slews of other arcs
----------------------------------------

With the joint term off, the view check refused four arcs on the optimistic
side, where it allows 1 ps:

.. list-table::
   :header-rows: 1

   * - layout
     - SS
     - TT
     - FF
   * - row
     - ``cmd2_valid`` setup -2.3 ps, ``cmd1_valid`` -1.1 ps
     - ``cmd2_valid`` -1.2 ps, ``mem_st_ready`` -1.3 ps
     - ``mem_st_ready`` -1.4 ps
   * - column
     - passed, 1.2 ps pessimistic at most
     - passed, 1.3 ps pessimistic at most
     - ``cmd0_valid`` setup -1.5 ps

Every one of these paths passes a full adder from its carry output to its
sum output (FAx1 CON to SN); ``mem_st_ready``'s passes two adders. On
``cmd2_valid`` (row) the router's own timer gave -167.28 ps and the flat
timing -167.2 ps, and the view -169.47 ps. The difference stayed 2.2 ps with
a slew of 5 and 40 ps on the data port and on ``clk`` in the timer, against
the view's table at those slews. The adder ``_35415_`` takes the port's
path on CI; its A comes from the carry of the adder before it, at 77.1 ps of
slew, and its B from a buffer at 64.8 ps. The timer gives CON the worst
rising slew of every arc into it, 68.1 ps, where CI's own arcs give 62.2 and
64.9 ps. With the timer's arcs from A and B to CON turned off, the setup
read -168.46 ps, 1.2 of the 2.2 ps; with those to SN off as well,
-168.65 ps. The remaining 0.8 ps was not traced. The view thus reads a
port's paths as if that port's own edges set the slews along them, while the
sign-off timer and the flat timing take each pin's worst slew.

OpenROAD's own ``write_timing_model`` on the row cluster's DEF was tried once
as the view's writer: its view put the clock insertion at 283.9 to 313.5 ps
against 426.1 to 521.9 ps flat and read arcs up to 62.3 ps off. It was not
pursued.

Change
------

``flow/views.tcl`` calls the router hook ``time_inputs_one_by_one`` before
every timing view of both levels, so that
the views are timed as the sign-off command and the flat timing time the
layout. The cluster's view settings add 3 ps to every value of its views'
setup, hold, recovery and removal arcs (``view_arc_margin``), which covers
the 2.3 ps of the slews; its clock-to-output arcs are written as timed. The
tile's views carry no margin: the cluster's layout and sign-off read them,
and their port arcs did not move. The layout stages keep the router's
default, so the layouts are repaired against the slower reading.

The margin step stops the view on any table value that it cannot read. It
was seen to do so once, by hand, on a copy of the row cluster's SS view with
one setup value changed to ``x-202.67``, and it added 3 ps to each of the
122,240 values of the view's 955 setup, hold, recovery and removal arcs of
the unchanged copy and to nothing else.

Checks on release 6.0's layouts
-------------------------------

``make check-views`` for each variant in a scratch build holding copies of
release 6.0's layouts, with the new views (row then column, four threads):

.. code-block:: text

   row     view_timing: PASS SS: 1810 arcs compared, largest difference 3.1 ps pessimistic (scan_in[111] hold)
   row     view_timing: PASS TT: 1810 arcs compared, largest difference 3.2 ps pessimistic (scan_in[62] hold)
   row     view_timing: PASS FF: 1810 arcs compared, largest difference 3.2 ps pessimistic (scan_in[74] hold)
   column  view_timing: PASS SS: 1810 arcs compared, largest difference 3.1 ps pessimistic (scan_in[105] hold)
   column  view_timing: PASS TT: 1810 arcs compared, largest difference 3.1 ps pessimistic (scan_in[96] hold)
   column  view_timing: PASS FF: 1810 arcs compared, largest difference 3.2 ps pessimistic (scan_in[42] hold)

The least pessimistic arc at each corner was a clock-to-output arc, which
carries no margin: -0.2 ps (row SS, ``mem_st_hart[1]`` latest), -0.3 ps
(row TT), -0.2 ps (row FF), -0.4 ps (column SS, ``scan_out[21]``
earliest), -0.2 ps (column TT) and -0.2 ps (column FF). ``rsp0_ready`` and
``rsp2_ready`` of the column cluster read 2.9 to 3.0 ps pessimistic at SS
and TT. The release run's figures are in the release record.

What was not done
-----------------

The margin is a margin, not an accuracy: a later layout whose port paths
meet slower slews of other arcs than release 6.0's can read more than
3 ps under flat timing, and the view check then refuses it. The 0.8 ps of
``cmd2_valid`` that the adder's pin did not explain was not traced. The
tile's views were not compared with flat timing of the tile, and no project
check does so. The joint term that the router counts is not checked against
a circuit simulation, so whether the gates with one net on several inputs
are slower than sign-off times them was not measured.
