Interface of vis_cluster
========================

This document gives what is seen at the ports of ``vis_cluster`` and in its
configuration registers in release 6.0 (``REV`` 2), fully enough to build a model
of the cluster or to verify it. Earlier releases behave the same but in the
points that the section Configuration lists. Sizes are given for the parameter ``LANES_PER_TILE``
(``LPT``), with the derived values

* ``L = 8 * LPT`` lanes, and a vector of ``L`` elements of 8 bits,
* ``VLEN = 8 * L`` bits (256 at ``LPT`` = 4),
* ``NB = max(1, VLEN / 128)`` memory beats for every vector (2 at ``LPT`` = 4),
* ``LB = log2(L)`` bits of a base lane (5 at ``LPT`` = 4).

The released configuration has ``LPT`` = 4, so ``L`` = 32.

Ports
-----

Every data and valid output is driven from a register. Every ready output is
driven from a register, or from a register gated by the reset state.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock ``core_clk``, 1.000 ns (1.176 ns in release 3.0, the 850 MHz grade)
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - one bit a chain
     - scan chain ends
   * - ``cmdN_valid``, ``cmdN_data``, ``cmdN_ready``
     - in, in, out
     - 1, 80, 1
     - command link of hart N (N = 0 to 3)
   * - ``rspN_valid``, ``rspN_data``, ``rspN_ready``
     - out, out, in
     - 1, 33, 1
     - response link of hart N
   * - ``mem_ld_valid``, ``mem_ld_data``, ``mem_ld_hart``, ``mem_ld_ready``
     - in, in, in, out
     - 1, 128, 2, 4
     - load data from shared memory, with a ready for each hart
   * - ``mem_st_valid``, ``mem_st_data``, ``mem_st_hart``, ``mem_st_strb``, ``mem_st_ready``
     - out, out, out, out, in
     - 1, 128, 2, 16, 1
     - store data to shared memory

In the functional mode ``test_mode`` and ``scan_en`` are held at 0 and
``scan_clk`` may be stopped. ``scan_out`` is unspecified in the functional mode.

Links
-----

Every link uses the valid/ready rule: a transfer takes place on a rising edge of
``clk`` at which valid and ready are both 1. The sender must keep valid and the
data stable until the transfer, except on ``mem_ld_``, where the ready is per
hart (see below). A receiver may change ready at any time.

A command link accepts one packet a cycle at most. A hart's packets are
executed, and their responses returned, in the order of their transfer. The
order of transfers on different links is free.

A hart holds up to six packets that have not issued (the 4-entry queue and two
skid entries), so a hart that stops issuing takes six packets before its
``cmdN_ready`` falls. A packet transferred at edge ``t`` onto an empty queue is
at its head from edge ``t + 1``.

Command packet
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 79:78
     - ``kind``
     - 0 vector instruction, 1 configuration write, 2 configuration read,
       3 reserved
   * - 77:73
     - ``op``
     - operation (table below)
   * - 72
     - ``vx``
     - 1 takes the scalar operand in place of ``vs1``
   * - 71
     - ``vm``
     - 1 unmasked, 0 masked by ``v0`` (as in RVV)
   * - 70:66
     - ``vd``
     - destination register, and the data register of a store
   * - 65:61
     - ``vs1``
     - first source register
   * - 60:56
     - ``vs2``
     - second source register
   * - 55:48
     - ``vl``
     - vector length; values above ``L`` act as ``L``
   * - 47:40
     - ``addr``
     - configuration register address
   * - 39:32
     - ``tag``
     - returned in the completion
   * - 31:0
     - ``scalar``
     - scalar operand (bits 7:0 are used), or configuration write data

Fields that a packet's kind does not use are ignored.

Response packet
~~~~~~~~~~~~~~~

Every accepted command packet returns exactly one response on its hart's
response link, in order.

.. list-table::
   :header-rows: 1

   * - bits
     - completion (bit 32 = 0)
     - data (bit 32 = 1)
   * - 32
     - 0
     - 1
   * - 31:10
     - 0
     - data bits 31:10
   * - 9
     - ``discarded``: not executed, because hart 0 was disabled
     - data bit 9
   * - 8
     - ``error``: not executed, because the kind or operation is reserved,
       the link is not hart 0's and the kind is a configuration kind, or
       (from release 2.1) the kind is a configuration kind and the address is
       not listed in the register table
     - data bit 8
   * - 7:0
     - ``tag`` of the packet
     - data bits 7:0

A data response is returned for ``vmv.x.s`` and for a configuration read of
hart 0. Every other packet returns a completion.

Operations
----------

A vector is ``L`` elements of 8 bits. Element ``i`` is active when ``i`` is below
the vector length and, with ``vm`` = 0, bit 0 of element ``i`` of ``v0`` is 1.
Operand ``A`` is element ``i`` of ``vs2``. Operand ``B`` is element ``i`` of
``vs1``, or ``scalar[7:0]`` where ``vx`` is 1. Arithmetic wraps modulo 256,
except in operations 24 to 27, which saturate: the exact sum or difference is
replaced by the nearest end of the range where it falls outside it. An element
that is not active keeps its old value (undisturbed).

.. list-table::
   :header-rows: 1

   * - ``op``
     - name
     - result element
     - reads
   * - 0
     - ``vadd``
     - ``A + B``
     - vs2, vs1
   * - 1
     - ``vsub``
     - ``A - B``
     - vs2, vs1
   * - 2
     - ``vrsub``
     - ``B - A``
     - vs2, vs1
   * - 3
     - ``vand``
     - ``A & B``
     - vs2, vs1
   * - 4
     - ``vor``
     - ``A | B``
     - vs2, vs1
   * - 5
     - ``vxor``
     - ``A ^ B``
     - vs2, vs1
   * - 6
     - ``vsll``
     - ``A << B[2:0]``
     - vs2, vs1
   * - 7
     - ``vsrl``
     - ``A >> B[2:0]``, logical
     - vs2, vs1
   * - 8
     - ``vsra``
     - ``A >> B[2:0]``, arithmetic
     - vs2, vs1
   * - 9
     - ``vmseq``
     - ``A == B`` (1 or 0)
     - vs2, vs1
   * - 10
     - ``vmsne``
     - ``A != B``
     - vs2, vs1
   * - 11
     - ``vmsltu``
     - ``A < B``, unsigned
     - vs2, vs1
   * - 12
     - ``vmslt``
     - ``A < B``, signed
     - vs2, vs1
   * - 13
     - ``vmsleu``
     - ``A <= B``, unsigned
     - vs2, vs1
   * - 14
     - ``vmsle``
     - ``A <= B``, signed
     - vs2, vs1
   * - 15
     - ``vmsgtu``
     - ``A > B``, unsigned
     - vs2, vs1
   * - 16
     - ``vmsgt``
     - ``A > B``, signed
     - vs2, vs1
   * - 17
     - ``vmul``
     - ``A * B``, low 8 bits
     - vs2, vs1
   * - 18
     - ``vmacc``
     - ``vd + A * B``
     - vs2, vs1, vd
   * - 19
     - ``vnmsac``
     - ``vd - A * B``
     - vs2, vs1, vd
   * - 20
     - ``vmv.v``
     - ``B``
     - vs1
   * - 21
     - ``vmv.x.s``
     - none; returns element 0 of ``vs2``, sign-extended to 32 bits, as data
     - vs2
   * - 22
     - ``vle8``
     - element ``i`` of the hart's next load vector
     - none
   * - 23
     - ``vse8``
     - none; sends ``vd`` to memory
     - vd
   * - 24
     - ``vsaddu``
     - ``A + B``, saturated to 0..255
     - vs2, vs1
   * - 25
     - ``vsadd``
     - ``A + B``, signed, saturated to -128..127
     - vs2, vs1
   * - 26
     - ``vssubu``
     - ``A - B``, saturated to 0..255
     - vs2, vs1
   * - 27
     - ``vssub``
     - ``A - B``, signed, saturated to -128..127
     - vs2, vs1
   * - 28 to 31
     - reserved
     - none; returns a completion with ``error``
     - none

Where ``vx`` is 1, ``vs1`` is not read. Where ``vm`` is 0, ``v0`` is read too.
``vmv.x.s`` ignores ``vl`` and ``vm``. Compares write 1 or 0 into each active
element of ``vd``. This per-element mask layout departs from the packed mask of
the RISC-V vector specification (section "Mask Register Layout"), so that no lane
reads another lane. A mask operand is bit 0 of each element of ``v0``, so a mask
produced by a compare is used as it is. A mask loaded from memory by ``vle8``
needs one byte per element, and ``vse8`` of a mask register stores one byte per
element.

The saturating operations 24 to 27 write ``vd`` with the latency, lane set and
completion of ``vadd``, and take part in fusion, the scoreboard and the
response slots as it does. They do not report saturation: the cluster has no
``vxsat`` flag, and a completion does not say whether an element was clamped.
This departs from the
RISC-V vector specification (section "Vector Single-Width Saturating Add and
Subtract"). Release 1.0 of the cluster returns a completion with ``error`` for
operations 24 to 27.

Each hart has its own 32 vector registers. Harts never see each other's
registers, so the result of a hart's program is the same however its
instructions are interleaved with those of the other harts.

After reset, and for hart ``h`` after its base lane changes, the contents of hart
``h``'s vector registers are unspecified. A program writes a register before it
reads it.

Lanes
~~~~~

Element ``i`` of hart ``h`` is held in lane ``(BASE[h] + i) mod L``. The lane set
of an instruction is the set of lanes of elements below its vector length
(``vmv.x.s``: the lane of element 0 alone). In one cycle the cluster issues at
most one instruction of each hart, and only instructions whose lane sets are
disjoint. Two harts with 8-element vectors and bases 0 and 8 therefore issue
side by side, and two harts with ``L``-element vectors alternate in time.
Between base changes, the base lanes affect the rate alone, never a result.

Load and store transfers
------------------------

A vector moves as exactly ``NB`` beats on ``mem_ld_`` or ``mem_st_``, whatever its
vector length and mask, so a load with ``vl`` = 0 still takes ``NB`` beats and a
store whose elements are all inactive still sends ``NB`` beats, with all strobes
at 0. Beat ``k`` holds elements ``16k`` to ``16k + 15``, element ``16k + j`` in
bits ``8j + 7`` to ``8j``. Where ``NB`` = 1 and ``L`` = 8, bits 127:64 of a load
beat are ignored, and bits 127:64 of a store beat have strobes at 0.

Loads
~~~~~

Shared memory returns the data of each hart's loads as a stream of vectors, in
the order of that hart's ``vle8`` instructions, beat 0 of a vector first. Beats
of different harts may interleave. The address is sent by the core, outside the
cluster. A beat for hart ``h`` is transferred on an edge where
``mem_ld_valid`` is 1 and ``mem_ld_ready[h]`` is 1. While ``mem_ld_ready[h]`` is
0, memory may replace a waiting beat for hart ``h`` with a beat for another hart,
so that a hart whose buffer is full never delays the loads of another hart.

Load data may arrive before or after the ``vle8`` that uses it reaches the
cluster. The cluster buffers one vector for each hart. ``vle8`` issues only once
its whole vector has arrived.

Stores
~~~~~~

``vse8`` sends ``NB`` beats on ``mem_st_``, beat 0 first, with
``mem_st_hart`` set to the hart. ``mem_st_strb[j]`` is 1 where byte ``j`` holds an
active element. Bytes whose strobe is 0 are unspecified. The beats of one
store leave back to back: ``mem_st_valid`` stays 1 from its first beat to its
last, and no other beat comes between them. Stores of one hart leave in order; the
order between harts is free. A store's completion is returned after
``mem_st_`` has accepted its last beat.

The cluster does not order memory accesses by address, since addresses travel
outside it. A core that needs a store's data in a later load of any hart waits
for the store's completion before it sends the load's address. The order of
loads and stores of different harts to one address is free.

Configuration
-------------

Configuration packets are taken from hart 0's command link, in order with hart
0's instructions, and are served when they reach the head of hart 0's queue,
whatever hart 0's enable and weight are. A configuration packet on another
hart's link is not executed and returns a completion with ``error``.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset value
     - access
   * - 0x00 + h
     - ``BASE[h]``, base lane of hart h
     - ``LB - 1:0``
     - ``h * L / 4``
     - read and write
   * - 0x04 + h
     - ``WEIGHT[h]``, arbitration weight of hart h
     - 3:0
     - 1
     - read and write
   * - 0x08
     - ``ENABLE``, one bit a hart
     - 3:0
     - 0xF
     - read and write
   * - 0x09
     - ``PARAMS``
     - 23:16 ``REV``, 15:8 ``LPT``, 7:0 ``L``
     - ``REV``, ``LPT``, ``L``
     - read only

Unused bits read as 0 and ignore writes. A write returns a completion once it
has taken effect, and a read returns its data in order after every older
response of hart 0.

A configuration packet (kind 1 or 2) on hart 0's link whose address the table
does not list (0x0A to 0xFF) is not executed: it returns a completion with
``error``, in hart 0's order like any other packet, changes no register, and is
answered whatever hart 0's enable and weight are. Listed addresses are served
as the table says.

``REV`` counts the revisions of the cluster's function: 1 from release 2.1 and
2 from release 6.0. Each later change of function increments it, whatever
layers carry the change, so that software can tell the revisions apart.
Releases 3.0 to 5.1 change no function and read 1.

Earlier releases differ in these points, and in no other:

.. list-table::
   :header-rows: 1

   * - case
     - release 6.0
     - releases 2.1 to 5.1
     - releases 1.0 to 2.0
   * - configuration read of an address from 0x0A to 0xFF on hart 0's link
     - completion with ``error``
     - completion with ``error``
     - data response of 0
   * - configuration write of an address from 0x0A to 0xFF on hart 0's link
     - completion with ``error``; no register changes
     - completion with ``error``; no register changes
     - completion; no register changes
   * - ``PARAMS`` bits 23:16
     - ``REV`` = 2
     - ``REV`` = 1
     - 0 (unused)
   * - order of the store and scalar path
     - its own round robin (see Weight and enable)
     - the first hart in the weighted order of the lanes
     - the first hart in the weighted order of the lanes

A configuration image built with a wrong offset therefore ran, before release
2.1, on the registers' reset values with no sign of the fault; from release 2.1
each such packet returns ``error``. Before release 6.0 the first place of the
weighted order could return to the same hart whenever a store and scalar credit
came free, so a ``vse8`` or ``vmv.x.s`` could wait for as long as other harts kept
using the path, and a disabled hart 0's discarded ``vse8``, with the
configuration packets behind it, for as long as other harts kept storing.

Weight and enable
~~~~~~~~~~~~~~~~~

A write of ``WEIGHT`` or ``ENABLE`` takes effect in the cycle after the one in
which it reaches the head of hart 0's queue. Instructions already issued
complete and return their responses, also while their hart is disabled. Every
hart's queue takes the same number of cycles from a transfer to its head (see
Links), so where hart 0's queue and the queue of hart ``h`` are empty, an
instruction of hart ``h`` transferred at the same edge as the write is
arbitrated with the old value, and one transferred an edge later with the new
value. A disabled hart 1, 2 or 3 issues nothing and answers none of the
packets in its queue, so a packet that returns ``error`` also waits at the head
of its queue. The queue fills and ``cmdN_ready`` falls, as Links gives, until
the hart is enabled again.

While hart 0 is disabled, each vector instruction (kind 0 with an operation
below 28) that reaches the head of its queue is discarded, so that a later
configuration packet can always reach the head. A discarded instruction
changes no register and returns a completion with ``discarded`` (``vmv.x.s``
too). So that memory stays aligned, a discarded ``vle8`` still waits for its
load vector and consumes it, and a discarded ``vse8`` still sends its ``NB``
beats, with every strobe at 0. Its completion then returns as for a store. A
reserved kind or operation returns ``error`` whether hart 0 is enabled or not.

A weight of 0 acts as 1 and reads back as 0. A write of ``PARAMS`` is ignored
and returns a completion.

The arbiter orders the enabled harts by weighted round robin for the lanes.
The hart first in the order keeps that place for up to ``WEIGHT`` consecutive
cycles in which it issues. After a cycle in which it issues nothing, or after
its ``WEIGHT``-th such cycle, the next enabled hart in turn takes the first
place. The weights change rates alone, never a result.

The store and scalar path, which every ``vse8`` and ``vmv.x.s`` takes, issues one
of them a cycle and has a round robin of its own over harts 0 to 3. Its order
starts at the hart after the one that took the path last (hart 0 after reset).
In each cycle the path is offered to the first head in that order that is a
``vse8`` or ``vmv.x.s`` and that could issue but for its lanes, a free store and
scalar credit included. The other such heads wait, and the offered head then
takes its lanes in the weighted order as any other. The path's order moves
only when the path is taken, so a ``vse8`` or ``vmv.x.s`` that keeps waiting
for the path alone issues before any other hart takes the path a second time,
whatever the weights and the ready pattern of ``mem_st_ready``.

A disabled hart 0 keeps its place in the path's order. Its discarded ``vse8``
is offered the path as any other head and, having no lanes, issues in the
cycle in which it is offered. A discarded ``vle8`` takes neither lanes nor the
path, so it waits only for its load vector and a response slot.

Base lane
~~~~~~~~~

A write of ``BASE[h]``, even of the value that it holds, stops issue for hart
``h`` from the cycle after the one in which it reaches the head of hart 0's
queue, as a ``WEIGHT`` write takes effect, until every instruction of hart ``h``
already issued has completed in the lanes. The cluster then applies the new
base, moves a load vector that is waiting in hart ``h``'s buffer, in whole or in
part, to the lanes of the new base, and only then resumes issue for hart ``h``
and returns the write's completion. The whole change takes at most 24 cycles,
counted from the cycle in which the write reaches the head of hart 0's queue.
They end with the cycle in which the write's completion is offered on
``rsp0_``, where no older response of hart 0 waits. Up to 8 are for the issued
instructions to pass the register file write, and the rest for the request to
reach the east column, the move, the acknowledgement to return and the
completion. The move shares the load port's rotator, so
``mem_ld_ready`` may be 0 for every hart during at most 4 of these cycles. The other harts go on issuing. A
load vector that arrives for hart ``h`` after the write uses the new base.
The contents of hart ``h``'s registers are unspecified after the change, and
the load data that waits in the buffer is kept.

Reset
-----

``rst_n`` is asynchronous and active low. It is synchronized to ``clk``, and the
cluster's internal reset is synchronous. ``rst_n`` must stay low for at least
16 cycles of ``clk``, with ``clk`` running, which covers the two-stage
synchronizer, the reset distribution to the tiles (four register stages) and
the eight-cycle issue pipeline.

The internal reset is active from at most 4 edges after ``rst_n`` falls. While
the internal reset is active, and from the cycle in which it is first active,
every ready output is 0 and every valid output is 0, so that no port
accepts or offers a transfer while the logic behind it is in reset.

The reset exit is counted in rising edges of ``clk``, edge 1 being the first
edge at which ``rst_n`` is high. The command links open at edge 4 and the load
port one edge later, because the east column leaves reset one edge after the
west column. Each ready is 0 at every edge before the one in the table and 1
at that edge, so the first transfer can take place exactly there.

.. list-table::
   :header-rows: 1

   * - ready
     - 0 at edges
     - 1 at edge
   * - every ``cmdN_ready``
     - 1 to 3
     - 4
   * - every bit of ``mem_ld_ready``
     - 1 to 4
     - 5

Because ``rst_n`` is asynchronous, a rise within the setup window of an edge
can be taken one edge later, which moves both rows by one edge.

A reset clears every queue, buffer, scoreboard, credit and pending response,
and returns the configuration registers to their reset values. Vector register
contents are unspecified after reset. Before ``rst_n`` is released, shared
memory must drop every load beat of a load that was requested before the reset,
because a beat carries only its hart and cannot be told apart from the data of
a later load. It must also drop a store of which some beats were accepted
before the reset and the rest were not. A reset withdraws every offered
transfer at once, an exception to the rule that valid stays 1 until the
transfer. Cores
must drop every command that was not accepted and every response that they
wait for.

``scan_clk``, ``test_mode`` and ``scan_en`` have no reset. A reset in the scan
shift mode has no defined effect.

Test modes
----------

With ``test_mode`` at 1 every register is clocked by ``scan_clk``. With
``scan_en`` at 1 as well, the chains shift from ``scan_in`` to ``scan_out``, one
bit a ``scan_clk`` cycle. Chain ``c`` runs from ``scan_in[c]`` to
``scan_out[c]``; its length is given in the integration notes. With
``test_mode`` at 1 and ``scan_en`` at 0, the registers capture their functional
next state on ``scan_clk``. ``test_mode`` at 0 with ``scan_en`` at 1 is not
allowed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - up to four harts whose heads have disjoint lane sets
     - all issue in the same cycle, at most one a hart
   * - heads whose lane sets overlap
     - the hart earlier in the arbitration order issues, the other waits; results
       do not change
   * - two ``vse8`` or ``vmv.x.s`` in one cycle
     - one issues a cycle, the first in the store and scalar path's own round
       robin that starts after the hart that took the path last (see Weight
       and enable), a disabled hart 0's discarded ``vse8`` included
   * - several harts' loads waiting in memory
     - each hart has its own ready; the order between harts is free
   * - stores of several harts
     - each store's beats leave back to back; order between harts is free,
       order within a hart is kept
   * - a response link held not ready
     - only that hart stops issuing, once its response slots are used
   * - a configuration read behind older hart 0 instructions
     - the data returns after every older hart 0 response
   * - a configuration write with instructions of hart ``h`` in flight
     - ``WEIGHT`` and ``ENABLE``: from the cycle after the write reaches the
       head of hart 0's queue; ``BASE``: after hart ``h``'s issued
       instructions have completed
   * - a store's completion and later hart responses
     - the completion waits until ``mem_st_`` has taken the last beat, and later
       responses of that hart wait behind it
   * - a store and a later load of the same address
     - ordered outside the cluster: the core waits for the store's completion
   * - a base change of hart ``h`` and loads of other harts
     - other harts' loads pause for at most 4 cycles; results do not change
