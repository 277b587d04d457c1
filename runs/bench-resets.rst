Bench checks for resets, the reset exit and the rate rules
==========================================================

The testbench gained a twelfth run, ``restart``, and cycle-exact checks in
four of its runs. The sign-off's bench, coverage and mutants groups ran at
both levels before the change, at commit da9cf55, and after it, at commit
d95bcb8. The RTL did not change.

.. code-block:: sh

   signoff run signoff/vis_cluster.toml --only bench,coverage,mutants -j 3 --out build/so_bench
   signoff run signoff/vis_tile.toml --only bench,coverage,mutants -j 3 --out build/so_bench_tile

What was added
--------------

.. list-table::
   :header-rows: 1

   * - run
     - check
   * - ``test=restart,seed=3,verilator+rand+reset+2,verilator+seed+3``
     - a power-on reset of exactly 16 cycles from random register contents, a
       16-cycle reset alone and four in mid-traffic, each with a packet on
       every command link and a load beat waiting for the first cycle of
       their readies, then a program that stores every register
   * - every run, at every reset
     - each ``cmdN_ready`` is 0 at edges 1 to 3 after ``rst_n`` rises and 1 at
       edge 4, and each bit of ``mem_ld_ready`` is 0 at edges 1 to 4 and 1 at
       edge 5
   * - ``test=disable``
     - a vadd of hart 1 transferred with a disabling ``ENABLE`` write issues,
       one transferred an edge later waits, and it issues exactly one cycle
       after the enabling write's head cycle; a ``WEIGHT`` write changes the
       turns from the cycle after its head cycle, with a turn of hart 1 in
       the head cycle in one pass and in the cycle after in another
   * - ``test=rebase``
     - harts 2 and 3 complete one quarter-length vadd every cycle from before
       a base change of hart 1 is transferred to after it is answered, while
       hart 1 drains its vmacc and moves a buffered vector
   * - ``test=order``
     - four ``vmv.x.s``, and one ``vse8`` with three ``vmv.x.s``, whose heads
       meet in one cycle, issue one in each of the four cycles from it
   * - ``test=backpressure``
     - with hart 2's result link held not ready and its queue full, hart 2
       takes no packet and harts 1 and 3 complete one vadd every cycle

The sign-off runs its bench in Verilator, built with random initial values
enabled, so the run's plusargs turn the random start on. The sign-off's
bench rules forbid reaching into the design, so values are not deposited
from the bench. The run checks its own start: before the reset acts, some
register-driven data output that has no reset must be known and not 0, or
the run fails. The project's simulator can start ``vis_cluster`` from random
values too, and passed the run so; started in four states, the run fails its
start check, as it should. The exit edges come from the
RTL and were seen in every run: ``rst_n`` passes the two-stage synchronizer
(edge 2), the port registers take its output (edge 3, ready seen at edge 4),
and the east port registers also wait for the west reset register (ready
seen at edge 5). The interface document's Reset section now states these
edges once, and the integration notes and the specification refer to it in
place of the bound of 6 cycles.

.. code-block:: text

   [1] restart: data outputs show random register contents before the reset
   [59] restart: command links ready 4 edges after rst_n rose
   [315] disable: ENABLE writes took effect in the cycle after their head cycle
   [575] disable: weight write pass 3, turns as hart x cycles @ first cycle: ... 2x1@0 1x3@1 2x1@4 1x3@5 ...
   [2587] rebase: hart 2 completed one instruction a cycle from edge 2516 to 2587 (base change of hart 1)
   [360] order: a vse8 and three vmv.x.s issued in cycles 0 1 2 3
   [1156] backpressure: hart 2 took 19 vadds with its result link stalled

Each check seen to fail
-----------------------

Each check was run once on a bad input: a mutated copy of one module, or of
the bench with a wrong expectation, in the build folder and not committed,
with the sign-off's Verilator options.

.. list-table::
   :header-rows: 1

   * - bad input
     - failing line
   * - ``restart`` without the random start plusargs
     - ``[1] BENCH FAIL restart: testbench: every unreset data output is 0 or
       unknown at the first edge, so the run did not start from random
       register contents``
   * - ``hart_queue`` with no reset on ``head_valid``
     - ``[541] BENCH FAIL restart: hart 1 not answered after 500 cycles (first
       access after power-on)``; the power-on of every run that starts from
       zeros passed
   * - bench expecting the command readies at edge 5, or at edge 3
     - ``cmd0_ready is 1 at edge 4 after rst_n rose, before the reset exit``;
       ``cmd0_ready is 0 at edge 3 after rst_n rose``
   * - bench expecting the load readies at edge 6, or at edge 4
     - ``mem_ld_ready[0] is 1 at edge 5 after rst_n rose, before the reset
       exit``; ``mem_ld_ready[0] is 0 at edge 4 after rst_n rose``
   * - ``fusion_arbiter`` reading ``ENABLE`` one cycle late
     - ``[302] BENCH FAIL disable: hart 1 answered 2 of two vadds after a
       write disabled it, where exactly the one transferred with the write
       must issue``
   * - ``fusion_arbiter`` reading an ``ENABLE`` write in its head cycle
     - ``[302] BENCH FAIL disable: hart 1 answered 0 of two vadds after a
       write disabled it, where exactly the one transferred with the write
       must issue``
   * - ``fusion_arbiter`` reading ``WEIGHT`` one cycle late
     - ``[575] BENCH FAIL disable: turns: hart 1 was first for 1 cycles from
       cycle 1 of the weight write, not 3``
   * - ``config_regs`` stopping every hart during a base change
     - ``[2666] BENCH FAIL rebase: hart 2 issued nothing in the 13 cycles
       before edge 2608 (base change of hart 1)``
   * - ``fusion_arbiter`` issuing a shared-path operation every other cycle
     - ``[343] BENCH FAIL order: four vmv.x.s issued in cycles 0 4 2 6 after
       their head cycle, not one in each of 0 to 3``
   * - ``fusion_arbiter`` halving every hart's issue while any response
       buffer is full
     - ``[1262] BENCH FAIL backpressure: hart 1 issued nothing in the 1 cycles
       before edge 1170 (hart 2 stalled)``

Of these inputs, only the late ``ENABLE`` also failed an older run
(``random``, ``discard``), and the missing ``head_valid`` reset also failed
the older ``reset`` run in mid-traffic. The first failing run of the
``ENABLE`` check printed digits in place of its message, because a joined
pair of string literals was taken as a number, and commit d95bcb8 mended the
format of that message and of the start check's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - cluster, da9cf55
     - cluster, d95bcb8
     - tile, da9cf55
     - tile, d95bcb8
   * - bench items
     - 15 of 15
     - 16 of 16
     - 14 of 14
     - 15 of 15
   * - lines
     - 100% (725 of 725)
     - 100% (725 of 725)
     - 100% (108 of 108)
     - 100% (108 of 108)
   * - branches
     - 99.19% (245 of 247)
     - 99.19% (245 of 247)
     - 100% (37 of 37)
     - 100% (37 of 37)
   * - mutants, all
     - 30 of 30
     - 30 of 30
     - 29 of 30
     - 29 of 30
   * - mutants, control
     - 18 of 20
     - 18 of 20
     - 20 of 20
     - 20 of 20
   * - simulation time of all runs (``rtl_simulation_s``)
     - 5.0 s
     - 6.5 s
     - 4.7 s
     - 4.7 s

The survivors did not change. At the cluster they are the local reset
register of tiles 0 and 7 stuck at 1 (numbers 93 and 101), which the
weaknesses list argues no port can show. At the tile it is number 21,
``issue.slot_hart[2]`` stuck at 1 in bit 0. A copy of ``tile_issue`` that
forced bit 0 of slot 2's hart to 1 failed 11 of the 12 runs, so the surviving
bit is one that the cluster always drives to 1, which no port shows either.

Not checked
-----------

The random start exists at power-on alone. The count of packets that a hart
takes with its result link stalled, 19, is printed and not judged, because the
interface gives no number of response slots. Gate-level runs of ``restart``
were not made here; the sign-off's gatesim check runs every bench run on the
netlists from its own starts. The open items stay in the testbench's list of
known weaknesses.
