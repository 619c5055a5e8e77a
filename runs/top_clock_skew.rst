Hold margin and clock skew of the top
=====================================

Sign-off read the top's hold at FF as +6.7 ps on the frozen layout of commit
d5cfac3 and +3.6 ps after the kit update ECO, under the 10 ps that the flow
keeps. The ECO record named a path from ``u_core_reset.module_rst_n[0]`` to
``u_stream0.tx_valid_out`` whose launch clock came 62 ps after its capture
clock, and the integration figures put the top's registers 28 to 34 ps ahead
of the partitions' registers. Both layouts were rebuilt from commit 8189661
(``make lane_module-gds lane_module-views lane_module-final``, ``make
d2d_adapter-gds``, ``make kit-update eco-lane_module eco-d2d_adapter``, six
threads). Sign-off's timing on them gave the same slacks as the records
(+23.7 and +6.7 ps frozen, +5.5 and +3.6 ps after the ECO), so the layouts
are those of the records.

The reset path
--------------

On both layouts of the current grid the path from the reset copy to T0 of
stream 0 is far from either limit. The router, on its extraction, reads it
at +301.2 ps of hold at FF and +499.0 ps of setup at SS (frozen), and
+296.3 and +501.1 ps after the ECO. The launch register stands beside the
hub at (459.3, 112.6) um and the capture register above lane 0 at
(35.1, 168.5) um. Their clocks part at the register tree's root buffer
``clkbuf_0_core_clk_registers``, and at FF the launch register is clocked at
185.3 ps and the capture register at 225.7 ps (frozen)::

     7    9.7   13.7   21.1  183.9 ^ clkbuf_leaf_192_core_clk_registers/Y (BUFx8_ASAP7_75t_L)
                14.2    1.4  185.3 ^ u_core_reset.module_rst_n[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    ...
    22   15.6   19.0   20.4  223.1 ^ clkbuf_leaf_7_core_clk_registers/Y (BUFx6f_ASAP7_75t_L)
                20.2    2.6  225.7 ^ u_stream0.tx_valid_out$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             301.2   slack (MET)

So the launch clock is 40 ps early at FF, not late, and the 300 ps of the
reset's buffered fan-out covers that. The eight hold buffers on the path
(eleven after the ECO) follow ``_21365_``, the AND gate that joins the reset
with ``st_tx_valid0``. They pad the input path from ``st_tx_valid0``, whose
minimum input delay is 0, and the reset path passes through them too. The
62 ps and the 7.1 ps of setup in the ECO record were read on the layout of
commit e27f411, before the grid was rebuilt, and no longer hold.

Where the hold margin goes
--------------------------

The ends under 10 ps in sign-off are ports, not registers of the top::

    frozen  func FF  0.0067 scan_in[19] -> u_lane1 scan_in[4] (fwd_clk1)
    ECO     func FF  0.0036 scan_in[19] -> u_lane1 scan_in[4] (fwd_clk1)

The path is the input buffer and one hold buffer into chain 4 of the
partition, which ``fwd_clk1`` clocks through its own port buffer, and no
``core_clk`` cell is on it. The repair on the global routes left it at
+10.4 ps, the router's extraction read +8.4 ps and sign-off +6.7 ps. The
routed wires are shorter than the global routes, and sign-off's extraction
reads the input pin 1.7 ps faster than the router's. After the ECO the
partition's view asks 18.4 ps of hold at this pin against 16.8 ps. In the
rebuilt ECO its last repair on the global routes ended at +11.0 ps, which
the extraction read as +4.8 ps.

The next ends are scan shifts inside the stream registers, at +10.1 ps
frozen. Launch and capture registers stand 1 um apart but hang on leaves of
two branches below ``clkbuf_4_12_0_core_clk_registers``, and the capture
leaf stands 16.8 ps of wire from its driver. Derated, the capture clock
comes 32.4 ps after the launch clock, of which reconvergence gives back
19.0 ps. They met the margin and were left to the repair below.

Boundary skew
-------------

The 28 to 34 ps came from ``flow/d2d_adapter/clocks.tcl`` run on
``final.odb``, whose stage it timed on placement estimates. These put the
trunk 27 ps late and the register tree 16 ps early. On the extraction of the
same layout the top's registers are clocked after the partitions', within
the plan's 30 ps:

.. list-table:: Top's registers against each partition's registers
   (``clocks.tcl``, frozen layout of commit d5cfac3)
   :header-rows: 1

   * - Parasitics
     - SS
     - FF
   * - placement estimates
     - 28.0 to 34.1 ps ahead
     - 33.6 to 39.1 ps ahead
   * - extracted
     - 9.8 to 15.6 ps after
     - 4.1 ps ahead to 0.9 ps after

The clock report now times the filled layout on its extraction, as it does
the routed one.

Fix
---

Hold is repaired once more on the routed wires. In the frozen flow,
``flow/d2d_adapter/hold.tcl`` runs after the detailed route, once in each
mode at FF. It extracts the layout, mends only the ends under a routed
margin of 12 ps (the flow's 10 ps and the 1.7 ps by which sign-off reads
faster), pads no other end, and routes again only the nets it touched. The
ECO ends with two repairs of the same kind. The clock trees are unchanged.

.. list-table:: Hold on the routed wires
   :header-rows: 1

   * - Repair
     - Ends under 12 ps
     - Hold buffers
     - Cells resized
     - Nets routed again
     - Router violations
   * - frozen, func
     - 13
     - 6
     - 8
     - 28
     - 0
   * - frozen, shift
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ECO, func
     - 2
     - 1
     - 1
     - 4
     - 0
   * - ECO, shift
     - 0
     - 0
     - 0
     - 0
     - 0

The rebuilt frozen layout matches the one before up to the global route
(``groute.def`` of the same sha256), and a second build of the route stage
gave the same ``routed.odb``.

Results
-------

Sign-off runs ``signoff run signoff/d2d_adapter.toml --only timing -j 6``
and the same for ``signoff/d2d_adapter_eco.toml``, before and after, with the
worst slack of each mode and corner from their reports. The ECO's run before
was ``--only slack,clocks``. Flat timing is ``make flat-timing`` and ``make
eco-flat-timing`` (hold at FF, setup at SS, in func). Flat figures before are
those of the records on the same layouts.

.. list-table:: Before and after (ps)
   :header-rows: 1

   * - Figure
     - Frozen, before
     - Frozen, after
     - ECO, before
     - ECO, after
   * - setup, func, SS
     - +23.7
     - +23.7
     - +5.5
     - +10.3
   * - setup, shift, SS
     - +408.2
     - +408.2
     - +400.7
     - +401.0
   * - hold, func, FF
     - +6.7
     - +11.7
     - +3.6
     - +12.4
   * - hold, shift, FF
     - +6.7
     - +11.7
     - +3.6
     - +12.4
   * - hold, func and shift, SS
     - +35.3
     - +35.3
     - +24.9
     - +25.0
   * - flat timing, setup SS and hold FF
     - +74.9 and +11.7
     - +74.9 and +12.4
     - +40.2 and +11.5
     - +60.2 and +12.8
   * - top's registers against the partitions', SS (extracted)
     - 9.8 to 15.6 after
     - 9.8 to 15.6 after
     - not read
     - 5.1 to 10.6 after
   * - the same at FF
     - 4.1 ahead to 0.9 after
     - 4.1 ahead to 0.9 after
     - not read
     - 2.3 to 7.2 ahead
   * - sign-off's port skew (``clocks``, limit 30)
     - not read
     - 15.7
     - 17.8
     - 17.4
   * - hold buffers in the netlist
     - 20,443
     - 20,449
     - 30,635
     - 30,806

The ECO's setup at SS rose from +5.5 to +10.3 ps on the same port path from
``u_lane2`` to ``scan_out[26]``, because its repairs on the global routes
took other trials from the changed start. Of its 171 more hold buffers,
one comes from the repair on the routed wires, the rest from those on the
global routes.

Not run and open
----------------

The frozen top's run after the change passed all eight timing groups
(parasitics, corners, electrical, slack, exceptions, clocks, constrained,
sdc) in 32 minutes, with sign-off's port skew at 15.7 ps against its 30 ps::

    PASS  slack        42 of 42 items passed, 247 s
    PASS  clocks       16 of 16 items passed, 1925 s
    PASS  sdc          29 of 29 items passed, 1940 s
    figures: period_ns=0.943 setup_slack_ns=0.023711 hold_slack_ns=0.0117 ...

The ECO's run after passed the same eight groups in 31 minutes, with its
port skew at 17.4 ps::

    PASS  slack        42 of 42 items passed, 404 s
    PASS  clocks       16 of 16 items passed, 1831 s
    PASS  sdc          29 of 29 items passed, 1841 s
    figures: period_ns=0.943 setup_slack_ns=0.010312 hold_slack_ns=0.01245 ...

The frozen run before was stopped once parasitics, corners,
electrical and slack had passed, since its remaining checks take half an
hour and the layout was rebuilt. The ECO's run before passed slack and
clocks (port skew 17.8 ps).

The new layouts differ from those of the whole runs by 6 and 171 hold
buffers. Their whole runs (power, drop, DRC, LVS, equivalence and the
rest), ``make targets``, ``make eco-targets`` and the hand-off views were
not run again, so the figures of those in the README and the integration
notes belong to the layouts before. On the new layouts every one of the 57
chains shifts (``make d2d_adapter-scan-sim``, ``make eco-scan-sim``), the
ECO holds no withdrawn cell and keeps the partitions in their frozen places
(``make eco-withdrawn-cells eco-partitions``), and the router left no
violation. The ECO was built a second time with the repair's option taken
from the hooks, and gave the same ``final.def``.

On the ECO layout the forwarded clocks reach their partition pins 10.6 to
11.5 ps after the receive bits at SS, against the plan's 10 ps, where the
frozen layout has 8.7 to 9.6 ps. The ECO made the receive bits' port
buffers faster and kept the forwarded clocks' own. The new repairs touched
no receive path, and this is left open for the ECO.
