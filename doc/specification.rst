Specification
=============

Montbretia-D2D is the die-to-die stream adapter of an AI training chiplet. It
joins the compute die's fabric to a clock-forwarded PHY through eight lane
modules. Each module carries one 256-bit stream word per core cycle in each
direction, over 16 data lanes of 16 bits, and keeps 2 spare lanes in each
direction to repair failed lanes. The stream ports are qualified by a valid
bit and have no flow control, because the compiler schedules each slot. Inside
a module a crossbar places the stream word on the lanes under a per-slot
select word read from a schedule SRAM, and the far die's module undoes the
placement with its receive schedule. The block also carries the compute die's
512-bit mesh link across the die edge in both directions, through two register
stages. It is closed in the ASAP7 PDK at a core clock of 1.06 GHz (943 ps).

The behaviour at the ports and registers, the protocol, the resets and the
hazards are specified in the Interface specification. This page describes
the structure behind that behaviour and derives its main sizes and margins.
The floorplan geometry is derived in Floorplan and the partition's port
budgets in Lane module port budgets.

Levels
------

The block is built on two levels. The partition ``lane_module`` is hardened
once and placed eight times. The top ``d2d_adapter`` holds the eight copies
and the logic that serves all of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - SRAMs
     - Signal layers
     - Cells, synthesized and placed
   * - partition
     - ``lane_module``
     - 8
     - 4 ``fakeram_256x64``
     - M1 to M5
     - 16,108 and 22,691
   * - top
     - ``d2d_adapter``
     - 1
     - none
     - M1 to M7
     - 14,743 and 34,716

.. list-table:: Units
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - partition
     - transmit crossbar
     - places the 256/S segments of S bits of the stream word on 16 logical
       lanes under the slot's select word
   * - partition
     - transmit repair remap
     - steers the 16 logical lanes onto the working physical lanes, around
       up to two failed lanes
   * - partition
     - receive phase FIFOs
     - one 5-entry FIFO for each physical lane and control track, written on
       ``fwd_clk`` and read on ``core_clk``
   * - partition
     - receive remap and crossbar
     - the inverse remap under the receive map, then the crossbar that
       rebuilds the stream word
   * - partition
     - schedule sequencer
     - reads the active schedule word of each direction two cycles ahead and
       decodes it into one-hot selects
   * - partition
     - configuration slave
     - repair maps, training state and counters, in flops
   * - top
     - register port
     - the ``reg_clk`` handshake, crossing into ``core_clk`` by a
       synchronised request and acknowledge with held address and data
   * - top
     - configuration master
     - address decode, the top registers and a pipelined configuration bus
       to the eight modules
   * - top
     - slot counter
     - 8-bit slot and 16-bit frame count, sent with the armed switches to
       all modules at equal pipeline depth
   * - top
     - training and repair control
     - starts and sequences training in each module and collects the results
   * - top
     - stream pipeline
     - T0 and R4 of each module
   * - top
     - mesh pipeline
     - two register stages in each direction for the mesh link, without reset

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - core clock
     - 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with hold also at FF
   * - forwarded clocks
     - ``fwd_clk0`` to ``fwd_clk7`` at 943 ps, mesochronous to ``core_clk``
       and asynchronous in analysis
   * - register port clock
     - ``reg_clk`` at 10 ns, asynchronous
   * - scan shift
     - every clock at 10 ns with ``scan_en`` at 1
   * - clock uncertainty
     - 28 ps for setup and 8 ps for hold, on every clock
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the SRAM, whose view is
       typical only
   * - PHY receive
     - 330 ps input delay against ``fwd_clk<m>`` at its pin
   * - PHY transmit
     - 424 ps output delay against ``phy_vclk``
   * - stream ports
     - 377 ps input and output delay against ``fabric_vclk``
   * - mesh link
     - 472 ps input and output delay against ``mesh_vclk``
   * - register port
     - 40% of the ``reg_clk`` period (4 ns), input and output
   * - transmit latency
     - at most 6 cycles, the same on all lanes before and after a repair
   * - receive latency
     - at most 9 cycles, the same on all lanes before and after a repair
   * - throughput
     - 271 Gb/s per module and direction, 2.17 Tb/s per block and direction
   * - partition outline
     - about 1:2 (width to height) at 47% utilization, signals on M1 to M5
   * - top
     - channels of at most 12 um between partitions, signals up to M7, M8
       and M9 for power
   * - threshold voltage
     - SLVT cells at most 28% of all cells
   * - static IR drop
     - 2.5% per rail in all, 0.5% in the partition and 2.0% in the top, with
       3 mW for each SRAM

Data path
---------

Transmit pipeline
~~~~~~~~~~~~~~~~~

A word presented at the top's ``st_tx_data<m>`` in cycle c passes four
registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Bits
     - Clock
     - Placement
     - Word held in cycle
   * - T0
     - top stream register
     - 257
     - ``core_clk``
     - top north band, above its module
     - c + 1
   * - T1
     - module input register
     - 257
     - ``core_clk``
     - partition north edge
     - c + 2
   * - T2
     - crossbar register
     - 257
     - ``core_clk``
     - partition centre
     - c + 3
   * - T3
     - remap and output register
     - 288 + 4
     - ``core_clk``
     - partition south edge
     - c + 4

The crossbar logic lies between T1 and T2 and the remap between T2 and T3.
T3 drives the PHY port through one port buffer of the top, and the word is at
``phy_tx_data<m>`` in cycle c + 4. Its 292 bits are the 18 physical lanes of
16 bits and the two control tracks of 2 bits (valid and frame mark).

The sequencer presents the SRAM address of slot s in cycle c, two cycles
before the word of slot s reaches T1. The SRAM word comes out in cycle c + 1
and is decoded into 256 one-hot selects, which are registered beside the
crossbar and steer the word from T1 into T2 in cycle c + 2. The SRAM's
clock-to-output of 218 ps, 240 ps with the 10% derate, leaves about 650 ps
for the decode and the route to the select registers (estimate). The
receive sequencer reads the receive bank in the same way, two cycles ahead of
the word's arrival in R2.

Receive pipeline
~~~~~~~~~~~~~~~~

The forwarded edge that writes a word into the phase FIFO falls in cycle n,
that is after core edge n and no later than core edge n + 1. The PHY presents
the word for the forwarded period before that edge, from cycle n − 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Bits
     - Clock
     - Placement
     - Word held in cycle
   * - R0
     - phase FIFO, 5 entries
     - 5 x 292
     - ``fwd_clk``
     - partition south band, lane by lane in PHY order
     - written in n
   * - R1
     - FIFO read register
     - 292
     - ``core_clk``
     - partition south band
     - n + 3
   * - R2
     - remap register
     - 257
     - ``core_clk``
     - partition lower middle
     - n + 4
   * - R3
     - crossbar and output register
     - 257
     - ``core_clk``
     - partition north edge
     - n + 5
   * - R4
     - top stream register
     - 257
     - ``core_clk``
     - top north band
     - n + 6

All 20 FIFOs of a module share one write pointer in the ``fwd_clk`` domain
and one read pointer in the ``core_clk`` domain. Training measures in which
core cycle each write falls and sets the read pointer once, so that R1 reads
a word three cycles after the cycle of its write, whatever the phase of the
forwarded clock. A retraining measures again but can keep the read point of
an earlier training (see `Read point on retraining`_).

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Direction
     - From
     - To
     - Cycles
     - Limit
   * - transmit
     - stream port, cycle c
     - PHY port, cycle c + 4
     - 4
     - 6
   * - receive
     - PHY port, cycle n − 1
     - stream port, cycle n + 6
     - 7
     - 9

Both counts are set by the number of registers, which is the same for all
lanes. A repair changes the remap selects but no register. The read point is
common to all lanes of a module and is not moved by a repair. The latency is
therefore the same before and after a repair.

After training the forwarded clock can wander by up to one cycle either way
while the read point stays. Receive latency is then 6 to 8 cycles, and words
are neither lost nor repeated (see `Receive FIFO depth`_).

Training can only place a write in a core cycle to within its measurement's
uncertainty u, which is set by the sampling flop's window and the clock skew
between that flop and the FIFO entries. It is well below half a cycle (a few
tens of picoseconds, estimate). Where a forwarded edge lies within u of a
core edge, training can place the write in either cycle, and the latency by
the count above moves by one cycle for that module.

.. list-table::
   :header-rows: 1

   * - Case
     - Word age at the read
     - Receive latency
   * - normal
     - 2 to 3 cycles
     - 7
   * - one cycle of wander
     - 1 to 4 cycles
     - 6 to 8
   * - edge just after a core edge, earlier cycle chosen
     - about 2 cycles
     - 6
   * - edge just before a core edge, later cycle chosen
     - about 3 cycles
     - 8
   * - either choice and one cycle of wander
     - 1 − u to 4 + u cycles
     - 5 to 9

All cases stay within the limit of 9. A testbench that places a forwarded
edge within u of a core edge must accept the other count for that module
after its first training. Later trainings keep that choice, so a repair by
retraining leaves the count as it was.

Read point on retraining
~~~~~~~~~~~~~~~~~~~~~~~~

The receive offset is the receive slot count less the top's slot count,
modulo 256, taken in the same cycle. It fixes the core cycle in which the
word of each far slot reaches R1. It stays constant while the read pointer
stays, no forwarded edge is lost and neither die's slot count is restarted
or realigned. The
first count load after ``core_rst_n``, or after software has cleared
``RX_OFFSET``, stores the offset. Every count load also copies the read
pointer into a held pointer, a second 5-entry ring beside it that Align
leaves alone.

A later training aligns and seeks as usual. At the end of Seek it compares
the new read pointer with the held one and the new offset with the stored
one. In the table, d is the number of cycles by which the new point reads
after the held one (−2 to 2, from the two rings), and Δ is the new offset
less the stored one.

.. list-table::
   :header-rows: 1

   * - d and Δ
     - Usual cause
     - Outcome
   * - d = 1 and Δ = −1, or d = −1 and Δ = 1
     - an edge within u of a core edge measured on the other side, or up to
       one cycle of wander since the offset was stored
     - held point restored, offset kept
   * - Δ = 0
     - nothing moved, or forwarded edges lost or gained since the last
       training
     - new point, offset kept
   * - any other
     - a phase change of more than one cycle, or a slot count restarted or
       realigned on either die
     - new point, new offset stored, ``EVENTS.MOVED`` set

To restore, the read pointer is loaded from the held pointer, which skips or
repeats one entry, and Seek starts again. The count is then loaded with the
held point in place, at least 32 cycles later. Where the forwarded edge lies
within u of a core edge, the cycle n of a write is taken to be the one that
the storing training assigned. A restored point therefore keeps the receive
latency as well as the offset.

The new point reads words 2 − u to 3 + u cycles old. The held point lies one
cycle away, so it reads them 1 − u to 2 + u or 3 − u to 4 + u cycles old,
which is inside the range that the FIFO depth allows (`Receive FIFO depth`_).
A held point two cycles away would not be, and is never restored. The
allowance of one cycle of wander counts from the phase at which the offset
was stored, because a restored point may already use part of it.

Both d and Δ come from registers that are steady for the 32 cycles of Seek,
so the comparison is registered there and adds no stage to the data path.
The read pointer gains one multiplexer input.

A slot count that changes by exactly one while the phase stays gives d = 0
and is only reported. If the same retraining measures an edge within u of a
core edge on the other side, however, d and Δ can match the first row, and
the held point is restored against the changed count. Software therefore
clears ``RX_OFFSET`` on both dies, and retrains them, after a reset of the
far die or a realignment of either slot count. A write to ``RX_OFFSET``
followed by ``TRAIN_START`` is a full training, which takes the new point as
the first training after reset does.

Receive FIFO depth
~~~~~~~~~~~~~~~~~~

A word written at time t in cycle n is read at core edge n + 3. It is
therefore between 2 and 3 cycles old when R1 takes it. One cycle of wander
either way widens this to 1 to 4 cycles. The forwarded clock rewrites an entry
five cycles after its last write. At an age of 4 the next write of the entry
is still one cycle away, and at an age of 1 the entry's own write is one cycle
past. The read never meets a write, and the word is not overwritten.

The range of ages spans three cycles, one for the unknown phase and two for
the wander. Its young end must be at least one cycle, to give the entry time
to settle, and its old end must stay one cycle short of the FIFO depth. The
depth must therefore be at least 1 + 3 + 1 = 5 entries. With four entries the
oldest word would be rewritten in the cycle in which it is read.

With the measurement's uncertainty the ages reach 1 − u and 4 + u. The old end
is still short of 5. At the young end an entry may be read less than one cycle
after its write. The paths from the FIFO entries to R1 are therefore bounded
at half a period (471 ps) and not at one. This covers any u below half a
cycle. The read multiplexer stands beside the entries in the south band, and
the tighter bound costs little.

Throughput
~~~~~~~~~~

A module moves one 256-bit word per core cycle in each direction, which is
256 bits / 943 ps = 271 Gb/s per module and direction, and 2.17 Tb/s per
block and direction over eight modules. Each lane carries 16 bits per cycle
(17.0 Gb/s), and each direction of a module uses 292 PHY bits per cycle for
256 bits of payload. Each pipeline stage accepts a word in each cycle, and
the throughput is reached whenever the schedule fills all slots. Words
presented while a module trains are dropped and counted. The sustained
workload of the testbench measures these figures (Verification plan).

Crossbar segment width
~~~~~~~~~~~~~~~~~~~~~~

The RTL parameter ``SEG_WIDTH`` (S) sets the size of the segments that the
crossbar moves. Each of the 256 output bits of a crossbar is a multiplexer
of 256/S inputs, and the crossbar logic grows about in proportion to
256/S − 1.

.. list-table::
   :header-rows: 1

   * - S
     - Segments
     - Select field
     - Slot word
     - Status
   * - 16
     - 16
     - 4 bits for each logical lane
     - 64 bits
     - planned
   * - 32
     - 8
     - 3 bits for each pair of logical lanes
     - 24 bits, the rest reserved
     - legal
   * - 8
     - 32
     - 5 bits for each half lane
     - 160 bits
     - not legal, because the slot word exceeds the 64-bit SRAM word

The first synthesis counts the cells of a module at S = 16 and at S = 32,
and the value whose count is nearer 26,000 is kept. If neither is near, the
size estimate on this page is corrected instead. The counts and the choice
are recorded in runs/synthesis_seg_width.rst.

Schedules and SRAMs
-------------------

Each module holds four ``fakeram_256x64`` SRAMs (256 words of 64 bits,
16.72 x 42.0 um), two banks for each direction. In each direction one bank
is active and is read in each cycle, and the other is the shadow, which the
register port writes. The two transmit SRAMs stand on the west edge of the
partition and the two receive SRAMs on its east edge, with their pins facing
the crossbars (Floorplan).

The kit's simulation model ORs each write into the old word, starts with
every word unknown, and corrupts the whole array when the enable is high
with an unknown address. The project therefore simulates the SRAM with its
own model of the same pins, in which a write replaces the word. The
sequencer holds the enable low until reset has set the address. The kit's
model also returns unknown data after a cycle without enable. The design
uses read data only in the cycle after an enabled read, where both models
agree.

The SRAM has only a typical timing and power view. Any figure that depends
on its timing or power is therefore an estimate and carries a 10% derate.
This covers the clock-to-output of 218 ps, the setup of 50 ps and the 3 mW
taken for each SRAM in the power plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in func
     - Period in shift
     - Relation
   * - ``core_clk``
     - port
     - 943 ps
     - 10 ns
     - main clock
   * - ``fwd_clk0`` to ``fwd_clk7``
     - ports, ``fwd_clk`` at the partition
     - 943 ps
     - 10 ns
     - mesochronous to ``core_clk``, asynchronous in analysis
   * - ``reg_clk``
     - port
     - 10 ns
     - 10 ns
     - asynchronous
   * - ``phy_vclk``
     - virtual
     - 943 ps
     -
     - PHY transmit neighbour, synchronous to ``core_clk``
   * - ``fabric_vclk``
     - virtual
     - 943 ps
     -
     - stream neighbour, synchronous to ``core_clk``
   * - ``mesh_vclk``
     - virtual
     - 943 ps
     -
     - mesh neighbour, synchronous to ``core_clk``

Uncertainty is 28 ps for setup and 8 ps for hold on all clocks. Each
neighbour's clock-path terms go into the source latency of its virtual clock
and its data-path terms into the port delays, and no term is counted in both
(Virtual clocks: the principle and practice of modelling off-chip interface
timing with a virtual clock, section 3, how input and output delay work with
virtual clock latency).

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - as in the table above
     - operation
   * - ``shift``
     - 1
     - every clock at 10 ns
     - scan shift through all chains

Crossings
~~~~~~~~~

Each crossing keeps a bound by a maximum delay without clock latency, with
its hold check removed, and no crossing is removed by clock groups. No
multicycle or false path within one clock is planned.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What crosses
     - Scheme
     - Bound
   * - ``fwd_clk``
     - ``core_clk``
     - FIFO entries into R1
     - read point set by training, word at least 1 − u cycles old
     - half a period (471 ps)
   * - ``fwd_clk``
     - ``core_clk``
     - forwarded-clock activity for the monitor and the phase measurement
     - ``sync_cell``, one bit each
     - one period
   * - ``core_clk``
     - ``fwd_clk``
     - module core reset into the ``fwd_clk`` reset
     - ``reset_sync``
     - one period
   * - ``reg_clk``
     - ``core_clk``
     - request, with address, write enable and data held
     - ``sync_cell`` on the request
     - one core period
   * - ``core_clk``
     - ``reg_clk``
     - acknowledge, with read data held
     - ``sync_cell`` on the acknowledge
     - one core period
   * - ``core_rst_n`` and ``reg_rst_n`` ports
     - ``core_clk`` and ``reg_clk``
     - reset assertion and release
     - ``reset_sync``
     - one core period

Clock tree targets
~~~~~~~~~~~~~~~~~~

The port budgets of each level count from the mean clock arrival at that
level's registers. They add up to one period across a boundary only if the
registers on both sides of every boundary path are clocked at the same time.
The top's tree must therefore reach the partition pins early by the
partition's insertion delay. Insertion delay here is the network latency
from a clock's port or pin to the register clock pins (Clock latency
annotation: source latency, network latency and propagated clocks, section 1,
which stretch of time clock latency covers).

The partition's ``core_clk`` tree drives about 3,500 registers and four
SRAMs on an 80 x 160 um outline from the pin at the centre of its north
edge. Its insertion delay L\ :sub:`p` is planned at 250 to 300 ps at SS
(estimate). The top's trunk runs along the north band from the clock root at
the centre to the eight partition pins, up to about 330 um each way, which
gives an arrival A of 100 to 150 ps at the pins (estimate). The top's own
``core_clk`` registers are then clocked at A + L\ :sub:`p`, about 400 ps.
The delay that this needs is placed once, at the root of the top's register
branch, and not at each leaf.

Without this offset the partition registers would be clocked L\ :sub:`p`
after the top's. Each path from the top into a partition (about 320 bits
per module, T0 to T1 and the configuration and control ports) would then
need L\ :sub:`p` of hold delay, and each path out of a partition (R3 to R4,
acknowledge and status) would lose L\ :sub:`p`, close to a third of the
period.

The two sides share the clock path only up to the partition pins, and about
L\ :sub:`p` of clock path on each side is not common. The 5% derates then
cost about 2 x 5% x 280 ps, some 30 ps, of setup and of hold on each
boundary path, which the port budgets carry (Lane module port budgets). The
partition's tree is mostly cells and the top's trunk mostly wire, and the
two scale differently between SS and FF. The alignment is set at SS from
the routed partition's timing view and is checked at FF by flat timing
across the hierarchy.

On the receive side, the PHY's minimum input delay is 0 against the
forwarded edge. Each receive bit then needs hold delay equal to the
``fwd_clk`` insertion in the partition. That tree is kept short, and the
top passes ``fwd_clk<m>`` and each receive bit of module m through one port
buffer each. The 330 ps budget then reaches the partition's pins
unchanged. Setup has 943 − 330 − 28 = 585 ps for the route into the FIFO
and the flop's setup, plus the insertion.

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - From
     - To
     - Insertion at SS
     - Alignment
   * - ``core_clk``
     - partition
     - partition pin
     - registers and SRAM clock pins
     - L\ :sub:`p` = 250 to 300 ps (estimate)
     - port registers within 30 ps of the partition's mean
   * - ``core_clk``
     - top
     - ``core_clk`` port
     - eight partition pins
     - A = 100 to 150 ps (estimate)
     - the eight pins within 10 ps of each other
   * - ``core_clk``
     - top
     - ``core_clk`` port
     - top registers
     - A + L\ :sub:`p`, about 400 ps
     - within 30 ps of the partition registers' mean
   * - ``fwd_clk``
     - partition
     - partition pin
     - FIFO entries and write pointer
     - at most 100 ps
     - none, asynchronous in analysis
   * - ``fwd_clk<m>``
     - top
     - port
     - partition pin
     - one port buffer
     - within 10 ps of the module's receive bits
   * - ``reg_clk``
     - top
     - port
     - register port
     - about 100 ps
     - none
   * - ``phy_vclk``, ``fabric_vclk``, ``mesh_vclk``
     - top
     -
     -
     - source latency equal to the mean arrival at the top's ``core_clk``
       registers, 0 before the tree is built
     - the top registers' mean

These are targets for the clock-tree stage. L\ :sub:`p` is taken from the
routed partition's timing view, because the insertion of a tree changes once
its wires are routed.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchroniser
     - Logic
     - Release
   * - ``core_rst_n``
     - ``reset_sync`` at the top, on ``core_clk``
     - the top's ``core_clk`` logic
     - from the third or fourth core clock edge after the pin rises
   * - ``core_rst_n`` of the partition
     - the top's synchronised reset, registered at the partition port
     - the module's ``core_clk`` logic
     - one core cycle after the top
   * - ``fwd_clk`` reset of module m
     - ``reset_sync`` in the module, on ``fwd_clk``, cleared by the module's
       core reset
     - FIFO write side and write pointer
     - 2 to 3 ``fwd_clk`` cycles after the module's core reset ends
   * - ``reg_rst_n``
     - ``reset_sync`` at the top, on ``reg_clk``
     - register port
     - 2 to 3 ``reg_clk`` cycles after the pin rises

Both resets are asserted asynchronously and released by a synchroniser in
their own domain. Functional flops take the reset synchronously from that
synchroniser, because the kit has no scan flop with an asynchronous reset.
A domain's clock must therefore run for its reset to take effect. Only the
reset synchronisers hold flops with an asynchronous clear, and they are left
off the scan chains. The mesh registers and the SRAM contents have no reset.

The modules leave reset one cycle after the top's core logic. A register
request reaches a module several core cycles after the core domain leaves
reset at the earliest, because it first crosses from ``reg_clk`` through a
two-flop synchroniser. The later release is therefore not seen at the
register port. What a reset of one domain alone does is given in the Interface
specification.

Clock gates and synchronisers
-----------------------------

Clock gates are the kit's ICG cell behind the ``clock_gate`` wrapper, with
its test enable on ``scan_en``, which makes the gated registers shift in
``shift``. They are used on the receive FIFO entries, each of which is
written once in five forwarded cycles and has its 292 flops on one gate
enabled by the write pointer. They are also used on register groups that
software writes rarely, such as the shadow maps and ``ARM``.

Synchronisers are two flops behind the ``sync_cell`` wrapper, reset
synchronisers are behind ``reset_sync`` and the SRAMs are behind
``schedule_ram``. Each crossing therefore has one structure that the
crossing check can find.

Scan
----

Scan chains never cross a clock domain, so they need no lockup latches. No
chain ends on the first stage of a synchroniser, which must drive only the
second stage. Scan flops are swapped in after the floorplan, and the chains
are stitched by location after a first global placement. The kit's scan flop
has only an inverted output, and the data inverts at each flop along a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - Registers (estimate)
     - Top ports
   * - partition
     - ``core_clk``
     - 4
     - about 3,500
     - chains 9 + 6m to 12 + 6m
   * - partition
     - ``fwd_clk``
     - 2
     - about 1,470
     - chains 13 + 6m and 14 + 6m
   * - top
     - ``core_clk``
     - 8
     - about 6,900 (4,112 stream, 2,048 mesh, the rest control)
     - chains 0 to 7
   * - top
     - ``reg_clk``
     - 1
     - about 200
     - chain 8

Each chain holds at most about 1,000 flops and has its own ``scan_in`` and
``scan_out`` port at the top, 57 chains in all. A partition's chain runs
from the top's port through port buffers only.

Size
----

The plan estimated 26,000 cells for each partition and 18,000 for the top,
about 226,000 in all. The table counts the cells of both routed levels by
kind. A cell's kind is read from its master and, for buffers and inverters,
from the name that the flow or the repair gave it. Fill cells are counted
apart and are not placed cells. The SRAMs and the partitions are macros and
are counted apart too. Sign-off counts placed cells without the taps.

.. list-table:: Cells by kind in the routed layouts of make signoff on commit d5cfac3, counted by make cell-counts
   :header-rows: 1

   * - Kind
     - Holds
     - ``lane_module``, one copy
     - ``d2d_adapter``
     - block, 8 x ``lane_module`` + ``d2d_adapter``
   * - logic
     - synthesized gates, with the gates that timing repair remapped
     - 11,759
     - 7,485
     - 101,557
   * - sequential
     - flip-flops, reset synchroniser flops and clock gates
     - 4,448
     - 7,239
     - 42,823
   * - clock tree
     - clock buffers and inverters, with the top's partition trunk and balance chain
     - 177
     - 368
     - 1,784
   * - hold
     - hold buffers
     - 2,718
     - 20,443
     - 42,187
   * - repair
     - buffers and inverters of slew, capacitance, long-wire and setup repair
     - 2,429
     - 9,296
     - 28,728
   * - port buffers
     - one buffer for each switching port, ``scan_en`` and each forwarded clock
     - 1,211
     - 11,032
     - 20,720
   * - mesh repeaters
     - buffers of the mesh link placed by the floorplan in channel 4
     - 0
     - 1,024
     - 1,024
   * - taps
     - tap and row-end cells
     - 1,722
     - 12,301
     - 26,077
   * - ties
     - tie cells
     - 2
     - 4
     - 20
   * - placed cells
     - all of the above
     - 24,466
     - 69,192
     - 264,920
   * - placed cells without taps
     - as sign-off counts them
     - 22,744
     - 56,891
     - 238,843
   * - SRAMs
     - ``fakeram_256x64``
     - 4
     - 0
     - 32
   * - partitions
     - ``lane_module`` instances
     - 0
     - 8
     - 8
   * - fill
     - fill and decap cells, not placed cells
     - 198,967
     - 960,572
     - 2,552,308

The block holds 238,843 placed cells without taps, 6% above the plan's
226,000, and 264,920 with them. The partition is 13% below its 26,000,
because the one-hot crossbars map to AND-OR cells far smaller than the plan
assumed at ``SEG_WIDTH`` 16. The top's logic and registers, 14,724 cells,
are 18% below its 18,000, but the top as placed is three times the plan.
Buffers make the difference: 74% of the top's placed cells are hold,
repair, port, mesh repeater and clock tree cells. Sign-off wants a buffer
at every switching port, and hold repair adds the largest share, most of it
ahead of the first stream register T0 on the stream inputs, whose minimum
input delay is 0 against a neighbour clocked with the top's registers (on
the layout of commit e27f411, 11,573 of 15,534 hold buffers stood there).
Holding the mesh link's inverters beside their registers took 4,300 repair
buffers off the long runs and added 4,900 hold buffers.

After the late kit update the block holds 255,572 placed cells without taps,
23,391 in each partition and 68,444 in the top, and after the functional ECO
of revision 1.2 it holds 255,820, with 23,422 in each partition and the
top's 68,444 unchanged (``make eco-targets`` and ``make map-targets`` in
``make signoff`` on commit 649441a, runs/release_1_2.rst). The kit update's
replacement cells and the hold padding with kept buffers add 647 cells to
the partition, and the top's 11,547 more cells are buffers that the top's
ECO added (Kit update ECO, Results). An earlier
count of 334,084 came from a layout of the kit update ECO that was not
released.

Revision 1.3, laid out anew on the updated kit, holds 201,199 placed cells
without taps, 19,755 in each partition and 43,159 in the top (``make
rev13-cell-counts`` in ``make signoff`` on commit 94e8fba,
runs/rev13_corrections.rst). The top's hold buffers fall from 31,995 to
8,008, since hold repair pads only the ends under its margin (Revision 1.3
layout plan), where the routed repair keeps 5 ps over the flow's margin so
that sign-off's extraction still reads 10 ps.

Synthesis gives 16,249 cells for the partition after the read-point change
and 14,735 for the top (sign-off's synthesized counts in ``make signoff``).
The counts by kind are made again from the final layouts by ``make
cell-counts``, which writes the table above.

RTL freeze
----------

The RTL is frozen at commit 69a1f86, the last commit that changed ``rtl/``
or ``sim/``. From then on a change to the RTL needs a reason from a report,
a review or a failing test, named in its commit, and CI runs the sign-off
command's coverage check with the bench and mutant checks.

The outline of each level that 47% utilization gives at the frozen netlist
is below. Utilization counts standard cells without fill, tap and decap,
and macros, over the core. The partition's outline is derived this way by
its floorplan, on the grid of 1.728 um by 2.16 um, with the core 1.08 um
inside the die. At the top the eight partitions are fixed blocks of 12,705
um2, and 47% of the core would make the die 941 x 235 um. That outline
would leave channels of about 40 um between the partitions, so the top's
outline is set instead by the row of partitions with 10.368 um channels
and by the bands around it, and its utilization is what follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and macros at synthesis
     - Outline at 47%
     - Outline built
     - Utilization, synthesized and routed
   * - partition
     - 2,801.5 um2 of cells and 2,809.0 um2 of SRAM
     - 79.488 x 159.840 um, 12,705 um2 (core 12,193 um2)
     - the same
     - 46.0% and 48.4%
   * - top
     - 2,476.9 um2 of cells and 8 partitions of 12,705.4 um2
     - 941 x 235 um, 221,530 um2 at 4:1
     - 739.584 x 185.760 um, 137,385 um2
     - 75.8% and 79.2%

The routed figures come from the layouts of commit 5bf3b42
(``make targets``). The top's own cells take 7,210 um2 as routed, 20% of the
area outside the partitions.

Power and IR drop
-----------------

The static drop limit is 2.5% of the supply on each rail, from the bump to
the rail of a cell. A cell in a partition sees the top's drop from the bump
to the partition's M5 pins and the partition's drop from the pins to the
cell, and the two add. The limit is therefore split 0.5% to the partition and
2.0% to the top. The partition is fed over its M5 pins, and its drop lies
mostly in the M1 and M2 rails and the via stacks. The top carries the whole
block's current from the bumps, about 1.8 W/mm2 by the first estimate, and
takes the larger share.

Bumps stand on a 40 um grid over the whole block, VDD and VSS in a
checkerboard, which gives each rail one bump per 3,200 um2. Each bump is fed
into the M9 straps under its pad footprint and not at a single point, because
M9 is thin and a point feed concentrates the drop in the first strap segment.

The drop is judged at 0.70 V with sign-off's sheet resistances: 1.268, 0.832,
0.654, 0.487 and 0.463 ohm/sq on M1 to M5, 0.38 on M6 and 0.401 on M7 to M9,
and 17.2, 11.8, 8.2 and 6.3 ohm a cut on V1 to V3, V4 and V5, V6 and V7, and
V8. The routed block takes 260 mW, 25.0 mW in each partition (its four SRAMs
at 3 mW each included) and 59.5 mW in the top's own cells, so each rail
carries 371 mA, about 7.8 mA a bump and 35.8 mA a partition. Sign-off draws a partition's current
at one node tied to the middle of all its supply pins, so the path of the
top's drop is as follows.

.. list-table:: Path of the top's drop to a partition
   :header-rows: 1

   * - Segment
     - Current
     - Grid
   * - feed into M9
     - 7.8 mA a bump, over 18 to 27 points under the pad
     - nine points along each M9 strap of the net under the pad
   * - M9 straps
     - up to 2.0 mA in one strap
     - 2.0 um, 1.0 um gap, 6 um pitch for each net
   * - M8 straps
     - up to 3.9 mA in one strap, next to the partitions' centre line
     - 2.0 um, 1.0 um gap, 6 um pitch for each net, the gap on the centre
       line
   * - stacks from M8 to the partition's M5 pins
     - about 1.6 mA a pin, most of it in the stack next to the centre line
     - 3 pieces of 8 cuts of V5, V6 and V7 at the crossings next to the
       centre line, one piece elsewhere
   * - M5 pins from the centre line to the first stack
     - 35.8 mA over 22 or 23 pins
     - 0.54 um of 0.12 um M5
   * - top's own rails and M5 straps
     - up to 0.07 mA a rail stack
     - M1 and M2 rails, 0.12 um M5 straps at 5.184 um

The currents of the straps, stacks and pins are those of the flow's analysis
of the grid at placement with the partitions at 36.9 mW, scaled by the ratio
of the currents that they carry now (0.72 for the straps and the feed, 0.68
for a partition's stacks and pins). With each part made ideal in turn, the drop at a partition falls by about 45% for
the M9 straps and the feed, 50% for the M8 straps and 20% for the stacks. The
shares add to more than the whole, because an ideal part also spreads the
current over the others. The M5 run from the centre line to the first stack,
worked out by hand, is 3.1 mV. The top's own rails take under 0.1 mV.

M8 and M9 are at the PDK's largest width (2.0 um) and its spacing for wide
straps (1.0 um), so at the 40 um bump pitch the drop at the partitions is set
by the M8 and M9 sheet, the stacks next to the centre line and the M5 run from
it. Sign-off reads 1.46% on VDD at the middle of ``u_lane0`` and 1.28% on VSS
at ``u_lane3`` (whole run of the frozen top in ``make signoff``, Release 1.1),
so the top meets its 2.0% share on both rails. The end partitions, which the
bump rows serve from about 35 um away, stay the worst on VDD. The flow's own
analysis at placement reads 1.71% and 1.64%. The grid, its figures at sign-off and
the tries that led to it are recorded in runs/top_ir_grid.rst.

Each SRAM is taken at 3 mW, 96 mW for the 32 SRAMs of the block. Its
typical view charges 1.345 pJ to each edge of its clock, rising and falling,
0.013 pJ to each transition of an input and 129 uW of leakage. Clocked in
every cycle at 1.06 GHz it draws 2.979 mW in the partition's power run
(2.850 mW internal and 0.129 mW leakage), of which the inputs give under
1 uW at the workload. Sign-off adds the configuration's ``macro_mw`` to the
power of the view and does not replace it, so both partition configurations
set it to the remaining 0.021 mW. An earlier setting of 3 mW counted each
SRAM twice, at 5.98 mW.

The figure is set by the SRAM's clock and not by its traffic. A workload that
reads and writes more changes it only through the inputs' 0.013 pJ a
transition, at most 1.0 mW if all 74 inputs toggled in every cycle, and a
gated SRAM clock would lower it. ``make targets`` therefore fails when an
SRAM's view power plus ``macro_mw`` in the partition's power table is more
than 1% from 3 mW, and ``macro_mw`` must then be derived again.

Late kit update
---------------

After sign-off a kit update withdraws the following cells in the R, L and SL
flavours and raises the capacitance of M2 to M5 by 8% per unit length.

.. list-table::
   :header-rows: 1

   * - Family
     - Withdrawn cells
   * - inverter
     - ``INVxp33``
   * - buffer
     - ``HB1xp67``, ``HB2xp67``, ``HB3xp67``, ``HB4xp67`` and ``BUFx2``
   * - four-input AOI and OAI
     - all drives of ``AOI211``, ``AOI22``, ``AOI31``, ``OAI211``,
       ``OAI22``, ``OAI31``, ``A2O1A1I`` and ``O2A1O1I``

The update is applied by a script that reads the installed kit at build time
and writes an updated platform under build/. It removes the withdrawn cells,
finding the four-input AOI and OAI cells by function and input count in the
installed Liberty. It raises the M2 to M5 capacitance in the flow's RC
setting and in the extraction rules by the same 8%. No kit file is copied
into the repository. The frozen design uses the kit as installed and does
not anticipate the update.

The ECO runs first on the routed partition master and then on the routed
top, which reads the partition's new views. It keeps the outlines, the pins
and the SRAM placement. It replaces every withdrawn instance with a
remaining cell, or a pair of cells, of the same function, repairs timing at
the new capacitance and reroutes only the nets that it touched. It ends with
no instance of a withdrawn cell at either level and with all targets on
this page met at the new capacitance. The ECO has its own sign-off
configuration, with the same limits, a frozen table of what it must keep,
and the updated platform. Its withdrawn-cell check must be seen to fail once
on a netlist that holds such a cell.

The flow's default minimum buffer is ``BUFx2``, and the ECO's settings name
``BUFx3`` in its place. The top's synthesis and repairs exclude every xp
cell, so the frozen top holds mostly ``BUFx2`` hold buffers. The partition's
flow excludes only the x4 flops, and its frozen layout holds xp cells of
every withdrawn kind, most of them ``OAI22xp33`` from synthesis and
``HB1xp67`` port and hold buffers. The counts are in the Kit update ECO
page.
