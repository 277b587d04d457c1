Metal revision 1
================

Metal revision 1 changes the cluster's function on release 2.0's routed
cluster in the metal layers alone: an unlisted configuration address on hart
0's link returns ``error``, and ``PARAMS`` reads ``REV`` = 1 in bits 23:16.
The tile is release 2.0's. All layouts here were built with ``THREADS=8``
from commit cff4845, whose layout inputs the release commit keeps, and the
sign-off figures come from the record run of
``signoff/vis_cluster-revision1.toml`` (``signoff run ... --record``) on that
layout; the release-2.1 run rebuilt it and compared.

Where the change lands
----------------------

The RTL patch gates ``config_read`` and ``config_write`` of hart 0's
pre-decode with ``listed`` (the address at most 0x09), and ``error`` follows
from them. In the routed netlist hart 0's pre-decode has no single net for
either term: the two kind bits of the link register reach the five queue
entries and the head through several gates each. The kind bits are the one
place where every use of the decode passes, and a configuration packet with
an unlisted address turned into the reserved kind 3 is answered with
``error`` by logic that exists already. So each kind bit becomes
``k | (!listed & other kind bit)``, which leaves kinds 0 and 3 alone. On the
register's inverted outputs this is one AO22 a bit, and ``listed`` takes six
gates on address bits 7 to 1. The equivalence checks (sign-off ``equiv``
against the patched RTL's synthesis and ``rtl`` against the patched RTL)
prove the result equal.

The first layout took the kind bits at the link register's outputs. The own
scan shift check then failed (``scan_chains: FAIL vis_cluster: from
scan_in[113], after 1 flops at net eco1_kind0_n``): the chain runs from the
kind-0 register through the buffer that fed the decode, so the AO22 stood in
the shift path. The stage now follows each kind bit through its buffers until
the scan path has left it, and takes the bit at the spine, where the last
buffer (``rebuffer1935``, ``rebuffer1937``) drives the decode alone. The
gates then moved from the west column's groups g36 to g38 to groups at the
spine.

``REV`` = 1 takes no gate. From this release bit 16 of every response equals
bit 10 (completion 0, signed data both the sign, unsigned data 0, ``PARAMS``
both 1), so each hart's bit-16 output register takes the data input of its
bit-10 register. Both registers stand behind the hart's output clock gate,
so a stalled response holds bit 16 like every other bit. Driving the bit-16
port buffer from the bit-10 register instead would have left the bit-16
register loading release 2.0's value, unobserved but unequal to the patched
RTL's register of the same name, which the register-by-register equivalence
checks compare.

Spares used
-----------

The stage (``flow/revision1/eco_map.tcl``) finds the free spare groups by
name and gives each gate the spare that keeps the longest chain of distances
from a register through the gates to a moved load shortest, with a tenth of
the total distance as a tie-break. From the ECO stage's table
(``build/revision1/vis_cluster/eco/spares.tsv``):

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - function
     - nets
   * - ``spare_g0_ao22``
     - 26.136, 80.730
     - kind bit 0 (inverted), gated
     - A1, B1 ``eco1_kind0_n``, A2 ``eco1_listed``, B2 ``eco1_kind1_n``;
       Y ``net1935`` (release 2.0's decode net)
   * - ``spare_g1_ao22``
     - 42.336, 81.000
     - kind bit 1 (inverted), gated
     - A1, B1 ``eco1_kind1_n``, A2 ``eco1_listed``, B2 ``eco1_kind0_n``;
       Y ``net1937``
   * - ``spare_g37_nand2``
     - 8.370, 36.180
     - address bit 7 or 6
     - A ``_02796_``, B ``_02795_`` (the registers' QN); Y ``eco1_addr76``
   * - ``spare_g0_nand2``
     - 26.136, 81.000
     - address bit 5 or 4
     - A ``_02794_``, B ``_02793_``; Y ``eco1_addr54``
   * - ``spare_g38_nand2``
     - 8.424, 60.210
     - address bit 2 or 1
     - A ``_02791_``, B ``_02790_``; Y ``eco1_addr21``
   * - ``spare_g38_inv``
     - 8.586, 59.940
     - address bit 3
     - A ``_02792_``; Y ``eco1_addr3``
   * - ``spare_g38_ao22``
     - 8.748, 60.210
     - bit 3 and (bit 2 or 1), or bit 7 or 6
     - A1 ``eco1_addr3``, A2 ``eco1_addr21``, B1 and B2 ``eco1_addr76``;
       Y ``eco1_high``
   * - ``spare_g0_nor2``
     - 25.812, 80.730
     - ``listed``
     - A ``eco1_high``, B ``eco1_addr54``; Y ``eco1_listed``

No spare flop, tie cell or buffer is used. ``doc/spares/vis_cluster-revision1.spares``
lists all 329 top spares with these eight marked.

Cuts and routing
----------------

``scripts/eco_def.py cut`` took the wire of each net off the pins that left
it, with the stub behind that then led nowhere, on M1 to M4 and V1 to V3
only. 27 pins left their nets: 21 spare inputs their groups' tie nets, the
two decode buffers' outputs their nets (whose wires now carry the gated
bits), and the four bit-16 data inputs their sign nets:

.. code-block:: text

   net1935   rebuffer1935/Y                  V1 1, M2 1, V2 1, M3 1, V3 1
   net1937   rebuffer1937/Y                  V1 1, M2 1, V2 1, M3 1, V3 1
   net5385   hart 0 link_data[16]/D          V2 2, M3 1
   net5368   hart 1 link_data[16]/D          M2 1, V2 2, M3 2
   net5235   hart 2 link_data[16]/D          M2 1, V2 1
   net5242   hart 3 link_data[16]/D          M2 1, V2 1

Hart 1's sign net ran through the bit-16 register's M2 pin, so the cut split
it in two, and a repair branch joins its driver ``rebuffer5368`` to the part
beyond.

The router then ran in a session from the cut DEF in which every other net,
clock nets included, was special wiring. It routed the eight new nets whole
and 14 branches (two decode nets, seven address bits, four bit-10 data nets
and the repair), on M2 to M4: 1.7 um of M2, 196.7 um of M3 and 219.7 um of
M4, with 42 V1, 53 V2 and 118 V3. On its first run two branches landed where
the rule check of the spliced layout found end-of-line spacing faults (at
hart 0's address-bit-3 register and hart 1's bit-10 data net), and the
decode nets two more; on the second one of the next pins had no access
point. The stage moved each to its net's next old pin, and the third run was
clean.

The stage's own rule, antenna, placement and supply checks passed, and the
frozen check with them (``signoff run ... --only frozen``):

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29

The masks that may change are M1 to M4 and V1 to V3. The own mask check
(``make check-masks-revision1``) compared every drawing layer of the
revision's GDS with release 2.0's:

.. code-block:: text

   mask_changes: M1 19/0 unchanged
   mask_changes: M2 20/0 differs over 0.1291 um2, within (0.445 36.360) (58.316 172.152) um
   mask_changes: V1 21/0 differs over 0.0172 um2, within (0.450 36.252) (58.302 97.704) um
   mask_changes: V2 25/0 differs over 0.0207 um2, within (0.468 36.360) (58.302 172.152) um
   mask_changes: M3 30/0 differs over 3.6277 um2, within (0.468 36.355) (58.302 172.157) um
   mask_changes: V3 35/0 differs over 0.0518 um2, within (0.540 36.672) (58.302 171.000) um
   mask_changes: M4 40/0 differs over 5.3311 um2, within (0.529 36.672) (58.313 171.000) um
   mask_changes: V4 45/0 unchanged
   mask_changes: PASS layers with a change: M2 V1 V2 M3 V3 M4

Every other drawing layer, the base layers among them, is unchanged. The
re-cut masks are therefore V1, M2, V2, M3, V3 and M4; M1 may change under the
frozen table but does not.

A session from DEF has no layer resistances of its own, and the first
finishing session's parasitics read every net's resistance high (a 4,041 ohm
net at 5,923 ohm), which put the flat check's clock insertion at 590.3 ps.
The finishing session now sets the kit's wire values and M8 and M9 as release
2.0's database carries them, and its parasitics equal release 2.0's on every
net that the change does not touch.

Results
-------

Against release 2.0, from the record runs of both (sign-off) and the own
checks on each release's layouts (flat timing across both levels and the
clock tree, at SS unless stated):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - metal revision 1
   * - cells added, removed, moved, resized
     - \-
     - 0, 0, 0, 0 (29 nets rerouted)
   * - setup at SS, sign-off
     - +107.2 ps
     - +106.2 ps
   * - setup at SS, flat
     - +101.8 ps
     - +100.5 ps
   * - hold at FF, sign-off, both modes
     - +6.0 ps
     - +6.0 ps
   * - hold at FF, flat, func and shift
     - +8.2 ps, +9.7 ps
     - +8.2 ps, +9.7 ps
   * - clock insertion, cluster skew, worst tile skew
     - 581.3 ps, 70.5 ps, 59.3 ps
     - 581.3 ps, 70.5 ps, 59.3 ps
   * - workload power at SS
     - 40.635 mW
     - 40.639 mW
   * - static IR drop of the top (VDD)
     - 0.687%
     - 0.688%
   * - signal wire, vias
     - 353,638.7 um, 342,123
     - 354,050.2 um (+411.5), 342,300 (+177)
   * - rule markers (router's check, deck beyond a stock block's)
     - 0, 0
     - 0, 0

The setup figures moved by at most 1.3 ps and hold not at all, within the
5 ps that release 2.1 allows. The worst setup paths at sign-off are release
2.0's, from input ports, and each lost the same 1.0 ps:

.. code-block:: text

   release 2.0   0.1072  rst_n -> u_reset_sync.first_stage
                 0.1091  mem_st_ready -> u_store.count[2]
   revision 1    0.1062  rst_n -> u_reset_sync.first_stage
                 0.1081  mem_st_ready -> u_store.count[2]

Their budgets count from the clock's arrival at reference registers, which
suggests that the arrival moved by 1 ps: in the stage's parasitics the
change's wires add up to 0.30 fF to each of 94 clock nets beside them. That
cause was not traced further.

The changed paths (from the link register through the gates to hart 0's
queue) have +245 ps (kind bit 0) and +304 ps (kind bit 1) of setup slack at SS in the stage's own timing; the
worst paths of the cluster are release 2.0's.

Stalled result links
--------------------

``make check-stall-revision1`` simulates the revision's netlist with release
2.0's tile netlist (``eco/revision1/stall_tb.sv``). Each response is held for
24 cycles with ``rspN_ready`` at 0 and must stay exactly stable, then is
checked against the interface document. Hart 0 reads ``PARAMS``, ``BASE[0]``,
an unlisted read and write and ``PARAMS`` again; harts 1 to 3 alternate bit
16 with ``vmv.x.s`` results and configuration errors:

.. code-block:: text

   stall: hart 0 PARAMS read: 100010420 after 24 cycles held
   stall: hart 0 read of 0x0A: 000000103 after 24 cycles held
   stall: hart 0 write of 0xFF: 000000104 after 24 cycles held
   stall: PASS 14 responses on 4 links stable while held and as specified

Its failing case moves each bit-16 register to the free clock leaf of its
hart's valid register, the fault of a spare flop on a free clock, and every
hart's held response changes (``stall: hart 0 PARAMS read: rsp0_data changed
from 100010420 to 100000420 after 1 cycles held with ready 0``). Run on
release 2.0's netlist, the bench reads ``REV`` = 0 and data 0 for the unlisted
read.

Bench
-----

The bench patch adds its cases to the runs ``reset``, ``random``,
``disable`` and ``order``, never ``workload``, whose rate stays 32.00. Run on
release 2.0's RTL with the patched bench and model, ``REV`` failed
(``rsp0: response 100000420, expected 100010420``) and the unlisted read and
write failed (``response 100000000, expected 000000130``), while the same
bench without its model self-check passed all twelve runs there. The record run's bench passed its 16 items at 32.00 operations a cycle,
coverage its three (lines 100%), and mutants both draws' items (all 30 of 30
caught; control 18 of 20, the two survivors the tile's local reset stuck at
1 that ``tests/weaknesses.rst`` lists since release 1.0).

What was not checked
--------------------

No mutant of the draw falls on the new decode or on ``REV``; those checks
rest on the runs on release 2.0's RTL above. The rule check of the scratch
routing session counts markers where held special wiring meets the pins that
the session takes off it, so only the spliced layout's rule check judges the
routing. The changed masks were compared on their drawing layers alone.
