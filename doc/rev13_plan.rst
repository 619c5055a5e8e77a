Revision 1.3 layout plan
========================

Revision 1.3 is revision 1.2's function laid out anew on the updated kit,
with the floorplan kept (Floorplan). Its constraints are those of revision
1.2: a minimum delay of 0 on every port, 28 ps of setup and 8 ps of hold
uncertainty, 5% derates, and the flows' 10 ps hold margin. What changes is
the layout: how the hold repair works, which cell it uses, and the clock
structure of four register banks. Revision 1.2 spends 54,595 hold buffers
on the block, 21% of its placed cells, 9.1% of its power at the workload and
2,982 um2 of the top's 8,630 um2. The figures below come from an STA of the
revision 1.2 layouts at FF with sign-off's SPEF and constraints (run record
Area, power and hold buffers of revision 1.2).

Hold need
---------

The hold need of an end is the delay that hold buffers must add to its
worst path for the 10 ps margin. It is the capture clock's arrival, plus
uncertainty, hold time and the margin, less the launch clock's arrival and
the data path without buffers. A port's launch is the SDC's: the virtual
clocks take the mean arrival at the top's ``core_clk`` registers as their
latency, the partition's ``core_clk`` ports count from the register nearest
its mean arrival, and the PHY receive ports count from ``fwd_clk`` at its
pin. A capture clock moved earlier by d at FF lowers the need by 1.05 d.

Two rules follow for the repair, and a clock change for each bank whose
need is large and whose setup has room.

Hold repair
-----------

The repair mends only the ends that miss the margin, in every pass. In
revision 1.2 only the pass on the routed wires did, and the repairs on the
estimated and global routes padded ends that met it. The top's ends now keep
80 to 105 ps of slack on average against 10 ps, and its 31,995 buffers need
about 2,300.

Every hold buffer is ``BUFx4_ASAP7_75t_R``. It gives the most delay per
area at FF of the kept cells that no don't-use pattern takes out, 178.6
ps/um2 against 148.2 for ``BUFx3_ASAP7_75t_R``, and 16.9 to 17.5 ps in
place. The balance chain's ``BUFx2`` cells are withdrawn, and take the kept
``BUFx3`` of the same flavours.

.. list-table:: Script changes for the hold repair
   :header-rows: 1

   * - Script
     - Change
   * - ``flow/d2d_adapter/resize.tcl``, ``flow/d2d_adapter/groute.tcl``
     - ``source $::env(PNR_HOLD_HOOKS)``, then ``repair_timing -hold
       -hold_margin $hold_margin {*}[routed_hold_options]`` between
       ``set_dont_use`` of every buffer but ``BUFx4_ASAP7_75t_R`` and
       ``unset_dont_use`` of the same list
   * - ``flow/d2d_adapter/hold.tcl``
     - the same cell list around its repair
   * - ``flow/lane_module/resize.tcl``, ``flow/lane_module/groute.tcl``
     - ``source $::env(PNR_HOLD_HOOKS)``, then ``repair_timing -hold
       -hold_margin 15 {*}[hold_repair_options]`` with the same cell list
   * - ``flow/d2d_adapter/settings.tcl``
     - ``set delay_buffers {BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L}``

Top
---

.. list-table:: Hold buffers of the top by group, now and expected
   :header-rows: 1

   * - Group
     - Now
     - Need now, mean / max (ps)
     - Layout change
     - Need expected, max (ps)
     - Expected, 10 / 12 ps margin
   * - stream inputs to T0 (``u_stream<m>.tx_*_out``)
     - 19,942
     - 21.1 / 42.5
     - own branch 30 ps earlier
     - 19.7
     - 1,533 / 1,693
   * - mesh inputs to the first stage
     - 1,969
     - -33.2 / 10.4
     - none
     - 19.1
     - 67 / 81
   * - partition outputs to top registers
     - 9,473
     - -11.1 / 12.2
     - none
     - 12.2
     - 300 / 468
   * - PHY receive to the partitions
     - 225
     - 1.7 / 4.4
     - none
     - 4.4
     - 225 / 225
   * - register port inputs
     - 90
     - 11.6 / 12.8
     - none
     - 12.8
     - 49 / 49
   * - scan links and ports
     - 240
     - 2.1 / 46.9
     - T0 stitched in one stretch a module
     - 51.2
     - 91 / 129, and about 32 at the T0 stretches' ends
   * - other
     - 56
     - -24.1 / 14.8
     - none
     - 23.5
     - 8 / 9
   * - mesh stage to stage, mesh and stream outputs, inputs of the
       partitions
     - 0
     - none (slack at least 29.1 ps)
     - none
     - none
     - 0
   * - all
     - 31,995 (2,982 um2)
     -
     -
     -
     - 2,273 / 2,654 (232 / 271 um2)

The counts are one chain of whole ``BUFx4_ASAP7_75t_R`` cells a port or
end. The 12 ps column is the margin of the repair on the routed wires,
which keeps 2 ps for the difference of the router's extraction to
sign-off's. With the repair rule alone and no clock change, the top would
take 4,801 and 5,357 buffers, 4,105 and 4,452 of them at the stream inputs.

Stream inputs
~~~~~~~~~~~~~

T0 takes the fabric's data at a minimum delay of 0 after the mean arrival
(203.2 ps at FF), and its registers are clocked at 219.3 ps on average with
the derate, up to 233.7 ps at the far leaves of the register tree. With 8 ps
of uncertainty, 6.3 ps of hold time and 18.3 ps through the port buffer the
need is 21.1 ps on average and 42.5 ps at worst. Its setup has room: the
fabric's 377 ps leave 81.7 ps at SS on the worst stream input today, under
nine to thirteen hold buffers, and a stream input without them would have
about 415 ps.

T0's 2,056 registers take a branch of their own that reaches them 30 ps
before the rest of the top's registers. The register tree then loses 29% of
its sinks, and the mean arrival that the port constraints use moves 8.7 ps
earlier (30 ps x 2,056 / 7,060 ``core_clk`` registers), so the net gain at
T0 is 22.8 ps. In ``flow/d2d_adapter/cts.tcl``:

* ahead of ``clock_tree_synthesis``, T0's clock pins are taken off
  ``core_clk_registers`` and put on a net ``core_clk_stream`` of their own,
  with a root buffer beside the register root and ahead of its balance
  chain, and ``-clk_nets {core_clk_registers core_clk_stream reg_clk}`` builds
  both trees;
* after the balance, a loop like ``trim`` sets T0's mean arrival 30 ps
  (within 5 ps) ahead of the other registers' on the global routes, with
  ``insert_buffer -load_pins [get_pins clock_stream_root/A] -buffer_cell
  BUFx3_ASAP7_75t_L`` steps;
* ``arrivals`` leaves T0's pins out of the top's mean, so that the balance
  against the partitions stays on the registers that face them.

.. list-table:: Timing of the stream input change, estimated from revision 1.2 (ps)
   :header-rows: 1

   * - Check
     - Now
     - Expected
   * - hold need at T0, max at FF
     - 42.5
     - 19.7
   * - setup at SS, worst stream input (``tx_data_out[11]`` of module 0)
     - 81.7
     - about 345
   * - setup at SS, ``u_stream2.tx_valid_out`` from ``u_core_reset``
     - 56.7
     - about 220
   * - hold at FF, T0 to the partitions' ``st_tx_data``
     - 42.7
     - 14.2, or about 29 with the partition's input bank 15 ps earlier
   * - setup at SS, T0 to the partitions' ``st_tx_data``
     - 518.5
     - about 565
   * - hold at FF, stream and mesh outputs
     - 29.1 and 84.2
     - 37.8 and 92.9
   * - setup at SS, stream and mesh outputs
     - 214.2 and 81.6
     - about 200 and 67

The setup figures take 2.1 ps at SS for each ps of hold buffer at FF (the
delay of ``BUFx4_ASAP7_75t_R`` at the two corners), and 1.63 ps at SS for
each ps of clock tree at FF (the ratio of the mean arrivals). The scan path
sweeps T0 and R4 together today, and 755 scan links run from T0 into
another register with 14.7 ps of hold slack at worst, which the 30 ps
would take under the margin. ``flow/d2d_adapter/stitch.tcl`` orders each
module's T0 flops as one stretch of its chain, which leaves two links a
module at the bank's edge, 16 in all, for about 32 buffers.

Mesh, partition outputs, PHY receive and register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These groups need no clock change. The mesh inputs' data passes a port
buffer and the repeaters of channel 4 (66 ps), and only 27 of 960 ends need
a buffer, 33 with the mean 8.7 ps earlier. The partition outputs launch
from the partitions' views at 245 ps (the trunk's 99 ps and the view's
146 ps), against a capture at 219.5 ps, and 300 of 2,092 ends need one
buffer. Their registers (R4) stay in the north band over their module, so
that the view's output arc and a short wire keep the rest. The PHY receive
ports ask the partitions' views for 1.7 ps on average and take one buffer
each, as now. The register port runs on ``reg_clk`` and its mean, which the
stream change does not move.

Partition
---------

.. list-table:: Hold buffers of the partition by group, now and expected
   :header-rows: 1

   * - Group
     - Now
     - Need now, mean / max (ps)
     - Layout change
     - Need expected, max (ps)
     - Expected, 10 / 12 ps margin
   * - PHY receive into the phase FIFO's entries, on ``fwd_clk``
     - 1,733
     - 81.7 / 91.5
     - entries clocked 24 ps earlier by cloned clock gates
     - 66.3
     - 1,158 / 1,176
   * - ``core_clk`` input ports (``st_tx_data``, ``ctl_frame``)
     - 793
     - 31.3 / 33.3
     - input bank 15 ps earlier
     - 17.6
     - 289 / 480
   * - SRAM inputs
     - 129
     - 14.1 / 21.1
     - SRAM clocks 15 ps earlier
     - 5.3
     - 35 / 48
   * - scan links and ports
     - 123
     - 1.3 / 34.0
     - none
     - 34.0
     - 73 / 99
   * - other
     - 47
     - 1.8 / 12.6
     - none
     - 12.6
     - 32 / 41
   * - all
     - 2,825 (276.2 um2)
     -
     -
     -
     - 1,587 / 1,844 (162.0 / 188.2 um2)

PHY receive
~~~~~~~~~~~

The receive ports count from ``fwd_clk`` at the pin, and each of the five
entries' words is clocked 67.5 to 76.6 ps later with the derate, through
the port buffer, the root buffer, the entry's clock gate and two levels of
buffers under it for 292 words. The need is the whole of that insertion.
Each entry's gate is cloned into five, each placed among about 58 of its
words and driving them with no buffer under it, and the clones take their
clock from the root buffer's net. A clone that drives 58 words directly
reaches them about 33 ps after its own clock pin (the FF Liberty gives
``ICGx4_ASAP7_75t_SL`` 30 ps into 35 fF), against 57 ps through today's
gate and its two levels. The entries are then clocked about 24 ps earlier
(47 ps with the derate), and each receive bit needs four ``BUFx4`` where it
has six today. In ``flow/lane_module/cts.tcl``:

* ahead of ``clock_tree_synthesis``, each ``u_phase_fifo.g_entry[k].u_gate.u_icg``
  is copied four times with the same enable, test enable and clock inputs,
  the entry's words are split among the five by position, and the gates'
  clock pins are taken off, as the SRAMs' are;
* after it, the gates' clock pins go on the output net of
  ``clkbuf_0_fwd_clk``, and each gate is placed at its words' centre.

The gates are clock gating cells of the RTL, so the netlist with the clones
is proved equal to the RTL again. The receive ports have 385.9 ps of setup at
SS, about 410 ps after the change, and the entries' data goes to
``core_clk`` through the FIFO's read crossing, whose bound ignores clock
latency. The scan links among the entries move together. Clocking the gates
straight from the port buffer's net would gain 13 ps more, for 892 buffers
in this group.

Input bank
~~~~~~~~~~

The ``core_clk`` input ports count from ``u_phase_fifo.read_ctl[2]`` at
90.4 ps, and their first registers (``tx_data_t1``, ``frame``) are clocked
at 105.9 ps with the derate. Their leaf buffers in ``flow/lane_module/cts.tcl``
are driven from one level up after the tree is built, which makes them
about 15 ps earlier. The need falls from 33.3 to 17.6 ps at worst, and
setup at SS from the ports goes from 281.2 to about 317 ps. The next stage
has 35.4 ps of hold at worst on a functional input, 20.4 ps after the
change. 11 of the 45 scan links that leave the bank have less than 25 ps
and take a buffer each. The partition's view then asks about 15 ps less hold at
``st_tx_data``, which the top's T0 change uses.

SRAMs
~~~~~

The SRAM inputs need 14.1 ps on average, most of it the SRAM's 50 ps hold
time with twice the derate, and their clocks arrive at 103.7 to 111.5 ps
with the derate, at the registers' time. In ``flow/lane_module/cts.tcl``
each SRAM's copy of the nearest leaf buffer is driven from the input net of
that leaf's own driver, one level up, which makes it about 15 ps earlier.
The need falls to 5.3 ps at worst. Setup into the SRAMs at SS goes from
198.8 ps to about 225 ps, since the one buffer at ``ce_in`` goes too. The
read data then launch 15 ps earlier, and their worst hold at FF is 210 ps
(``sram_reads.rpt``), so they need nothing.

Area and power
--------------

.. list-table:: Expected effect, at the 10 ps margin
   :header-rows: 1

   * - Level
     - Hold buffers
     - Hold buffer area (um2)
     - Hold buffer power at the workload (mW)
   * - ``d2d_adapter``
     - 31,995 to 2,273
     - 2,981.9 to 232.0
     - 16.23 to about 1.15
   * - ``lane_module``, one copy
     - 2,825 to 1,587
     - 276.2 to 162.0
     - 1.19 to about 0.67
   * - block
     - 54,595 to 14,969
     - 5,191.5 to 1,528.0
     - 25.76 to about 6.5

The power scales today's by the count of buffers. The block would save
about 19 mW of its 282.8 mW.

The partition goes from 50.43% to 49.50% with the hold plan. A fresh
electrical repair shares its ties, as the frozen layout did with 2 of
them, which gives back the 23.6 um2 of the ECO's 541 ties, for 49.30%. The
49% bound (5,974.6 um2) is met if synthesis on the updated Liberty gives back
37 um2 of the 75.4 um2 that the kit update's four-input pairs added to the
logic, or with the gates clocked from the port buffer (27.1 um2 more) and
10 um2 of the logic. The 47% of the floorplan is 418.6 um2 away, and no
layout change listed here reaches it.

As built
--------

Revision 1.3's layouts keep this plan's hold repair at both levels, with the
router's option for ends under the margin in every pass. The repair picks its
own kept buffers. At the partition the stream input bank was built as a tree
of its own rather than from one level up, since leaf buffers hung from their
old leaves' parents came out later, not earlier. The partition's input ports
take the regular-Vt ``BUFx4``, which gives the receive path 6 to 7 ps of
its hold need for 0.015 um2 more a port. The scan chains keep to one clock
net at a time, which took the 727 hold buffers off the receive FIFO's links.
Placement is no longer timing-driven. The cloned FIFO gates, the SRAM clocks
one level up and the top's stream input bank were not built. The runs and
figures are in the records Partition of revision 1.3 and Top of revision
1.3, and those of the layout with the training fixes, which the table gives,
in the record Revision 1.3: training and register port corrections and the
FIFO read bound.

.. list-table:: Planned and built
   :header-rows: 1

   * - Level
     - Hold buffers, plan
     - Hold buffers, built
     - Utilization, plan
     - Utilization, built
   * - ``lane_module``
     - 1,587
     - 1,815
     - 49.30%
     - 48.85%
   * - ``d2d_adapter``
     - 2,273
     - 8,008
     - not planned
     - not planned
