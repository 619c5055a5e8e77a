Lane module port budgets
========================

The partition ``lane_module`` registers every port on its own side
(Interface specification, Partition ports), and the top meets every
boundary path with a register of its own or, toward the PHY, with a port
buffer in front of the PHY's budget. A boundary path therefore runs from
one register to another within one period of its clock, and that period is
divided between the two levels. The partition's constraints give the top's
share as the port delay, and the partition keeps the rest.

Port delays count from the mean clock arrival at the partition's registers.
The top's clock insertion delay ahead of the partition's clock pins is then
common to both ends of a boundary path, so it appears neither in the
partition's port delays nor as a source latency on its clocks. The top
accounts for it in its own constraints.

Core clock ports
----------------

Of the 943 ps period, 28 ps of setup uncertainty are charged once, at the
capturing register, which leaves 915 ps. The two ends of a core clock port
path are alike: a register, a port buffer and a short wire on each side,
since the top's stream and configuration registers stand in its north band
above the module and the partition's port registers at its north edge. The
915 ps are therefore split evenly, 458 ps to the top and 457 ps to the
partition.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Delay, max
     - Delay, min
     - Left to the partition
   * - stream transmit
     - ``st_tx_valid``, ``st_tx_data``
     - ``core_clk``
     - 458 ps
     - 0
     - 457 ps
   * - stream receive
     - ``st_rx_valid``, ``st_rx_data``
     - ``core_clk``
     - 458 ps
     - 0
     - 457 ps
   * - configuration
     - ``cfg_*``
     - ``core_clk``
     - 458 ps
     - 0
     - 457 ps
   * - control, status and reset
     - ``ctl_*``, ``sts_*``, ``core_rst_n``
     - ``core_clk``
     - 458 ps
     - 0
     - 457 ps
   * - scan chains 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``core_clk``
     - 458 ps
     - 0
     - 457 ps
   * - scan chains 4 and 5
     - ``scan_in[5:4]``, ``scan_out[5:4]``
     - ``fwd_clk``
     - 458 ps
     - 0
     - 457 ps

The minimum delays are 0, which takes no credit for the clock-to-output time
of the top's registers, so hold at the boundary is checked with that time as
margin.

PHY ports
---------

The top's PHY transmit ports carry an output delay of 424 ps to
``phy_vclk``, which is synchronous to ``core_clk`` at the same period. Between
a partition pin and the top's port lie one port buffer and the 6 um PHY band,
taken at 40 ps at the slow corner. The partition's output delay is then
424 + 40 = 464 ps, and 943 - 28 - 464 = 451 ps remain for the clock-to-output
time of T3 and the wire to the south edge.

The PHY's receive data arrive 330 ps after the edge of the forwarded clock at
its pin. The top passes ``fwd_clk<m>`` and the data through port buffers of
the same kind in the south band and over wires of a few microns, so the same
relation holds at the partition's pins. The partition times ``phy_rx_ctl``
and ``phy_rx_data`` against ``fwd_clk`` at its pin, not against the mean
arrival at its registers, which leaves 943 - 330 = 613 ps less the uncertainty
for the pin, the wire and the setup time of the phase FIFO.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Delay, max
     - Delay, min
     - Counted from
   * - PHY transmit
     - ``phy_tx_ctl``, ``phy_tx_data``
     - ``core_clk``
     - 464 ps
     - 0
     - mean arrival at the registers
   * - PHY receive
     - ``phy_rx_ctl``, ``phy_rx_data``
     - ``fwd_clk``
     - 330 ps
     - 0
     - ``fwd_clk`` at its pin

Drivers and loads
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver or load
     - Reason
   * - every input, clocks included
     - ``BUFx4_ASAP7_75t_R``
     - the top's port buffer or the last buffer of its clock tree
   * - outputs on the north edge
     - 4 fF
     - a register's data pin in the top's north band and up to 20 um of wire
   * - outputs on the south edge
     - 2 fF
     - a port buffer in the 6 um PHY band

Until the partition's clock tree is built, its registers see a clock slew of
40 ps, the slew that the tree is built to, rather than the slew of one port
buffer driving every clock pin.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
   * - ``core_clk`` and ``fwd_clk`` period
     - 943 ps
     - 10 ns
   * - uncertainty, setup and hold
     - 28 ps and 8 ps
     - 28 ps and 8 ps
   * - derates on cells and nets, early and late
     - 5%
     - 5%
   * - derates on the SRAMs, which have a typical view only
     - 10%
     - 10%
   * - ``scan_en``
     - 0
     - 1
   * - bound on crossings between the two clocks
     - 943 ps
     - 10 ns
   * - bound on the phase FIFO's entries into R1, revision 1.3
     - 471 ps
     - 5 ns

``fwd_clk`` is mesochronous to ``core_clk`` and is timed as asynchronous to
it. The reset and the write pointer's round mark cross through
synchronisers, so their paths are bounded by one period. Training can set a
read point at which R1 takes a FIFO word 1 − u cycles after its write, less
than one period (Specification, Receive FIFO depth), so revision 1.3 bounds
the paths from the FIFO entries to R1 at half a period. Revisions 1.1 and
1.2 were laid out and signed off with one period on these paths too. Every
bound is taken without clock latency and without a hold check. No clock
groups are used. In ``shift`` the port delays
stay as in ``func``, which leaves the partition far more than it needs at
10 ns.

Placed slack by interface
-------------------------

The table gives the worst setup slack of each interface in ``func`` after
placement and timing repair, at the slow corner with ideal clocks and
estimated wires (``make lane_module-place``). No port path passes an SRAM.
The clock tree, routing and hold repair were not run.

.. list-table::
   :header-rows: 1

   * - Interface
     - Slack
   * - stream transmit
     - 369.8 ps
   * - stream receive
     - 269.5 ps
   * - PHY transmit
     - 203.4 ps
   * - PHY receive
     - 518.3 ps
   * - configuration in
     - 211.5 ps
   * - configuration out
     - 166.1 ps
   * - control in
     - 334.3 ps
   * - status out
     - 268.0 ps
