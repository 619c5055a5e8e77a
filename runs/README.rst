Runs
====

Each row is one run of a level's flow, with its record where the run decided
something. Setup slack is at SS and hold slack at FF, from sign-off once the
layout is routed and from the flow's own estimate before that. Overflow
counts the gcell edges over the global router's reduced capacity, DRC the
faults that the router's checker leaves. Area is that of the cells and
SRAMs, without fill, as the flow reports it, and from sign-off (taps left
out) for the last run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - ``lane_module``, placement
     - placed and stitched, ideal clocks
     - +49.2 ps
     - 0
     - -0.6 ps at SS, before hold repair
     -
     -
     - 5,667 um2
   * - ``lane_module``, SRAMs abutting (``lane_module_route.rst``)
     - detailed route
     - not read
     - not read
     - not read
     - 4
     - 2
     - not read
   * - ``lane_module``, hold margin 10 ps (``lane_module_hold_margin.rst``)
     - routed and filled, sign-off timing groups
     - +176.6 ps
     - 0
     - +6.5 ps
     - 1
     - 0
     - 5,870 um2
   * - ``lane_module``, hold margin 15 ps (``lane_module_hold_margin.rst``,
       ``lane_module_signoff.rst``)
     - routed and filled, whole sign-off
     - +166.3 ps
     - 0
     - +9.4 ps
     - 8
     - 0
     - 5,904 um2
   * - ``lane_module``, whole sign-off on the frozen RTL
       (``lane_module_signoff.rst``)
     - routed and filled, whole sign-off, SIGNOFF PASS
     - +166.3 ps
     - 0
     - +9.4 ps
     - 8
     - 0
     - 5,904 um2
   * - ``d2d_adapter``, placement on the partition's views
       (``d2d_adapter_place.rst``)
     - placed, ideal clocks, before the mesh cells were held
     - -182.1 ps
     - -23,137 ps
     - +20.3 ps
     -
     -
     - not read
   * - ``d2d_adapter``, first routed layout (``d2d_adapter_route.rst``)
     - detailed route, sign-off timing groups
     - -27.3 ps
     - -181 ps
     - +11.4 ps
     - 0
     - 0
     - not read
   * - ``d2d_adapter``, routed with drivers sized on global routes
       (``d2d_adapter_route.rst``)
     - routed and filled, sign-off timing groups
     - +25.3 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - 7,210 um2
   * - ``d2d_adapter``, whole sign-off (``d2d_adapter_signoff.rst``)
     - routed, filled and merged, whole sign-off, FAIL on power (configuration),
       ir and drc
     - +25.3 ps
     - 0
     - +9.9 ps
     - 0
     - 1,831
     - 7,210 um2
   * - ``lane_module``, whole sign-off after the read-point change, in
       ``make signoff`` on commit d5cfac3 (``lane_module_signoff.rst``)
     - routed and filled, whole sign-off, SIGNOFF PASS
     - +149.2 ps
     - 0
     - +12.4 ps
     -
     - 0
     - 3,107 um2
   * - ``d2d_adapter``, rebuilt grid, try 7 (``top_ir_grid.rst``)
     - routed and filled, power and drop alone
     - not read
     - not read
     - not read
     - 3
     - 0
     - not read
   * - ``d2d_adapter``, whole sign-off in ``make signoff`` on commit d5cfac3
       (``d2d_adapter_signoff.rst``)
     - routed, filled and merged, whole sign-off, OPEN on ir
     - +23.7 ps
     - 0
     - +6.7 ps
     -
     - 0
     - 7,187 um2
   * - ``lane_module``, kit update ECO on the layout of commit d5cfac3
       (``eco_lane_module.rst``)
     - ECO routed and filled, whole sign-off, SIGNOFF PASS
     - +106.8 ps
     - 0
     - +12.8 ps
     -
     - 0
     - 3,813 um2
   * - ``d2d_adapter``, kit update ECO on the layout of commit d5cfac3
       (``eco_d2d_adapter.rst``)
     - ECO routed and filled, sign-off timing groups
     - +5.5 ps
     - 0
     - +3.6 ps
     -
     - 0
     - not read
   * - ``lane_module`` and ``lane_module_eco``, ``make signoff`` and the
       release runs on commit 18ec158 (``release_1_0.rst``)
     - whole sign-off and release bars, SIGNOFF PASS in all four
     - +149.2 ps and +106.8 ps
     - 0
     - +12.4 ps and +12.8 ps
     -
     - 0
     - 3,107 and 3,813 um2
   * - ``d2d_adapter_eco``, whole sign-off in ``make signoff`` on commit
       18ec158 (``eco_d2d_adapter.rst``, ``release_1_0.rst``)
     - ECO routed and filled, whole sign-off, FAIL on ir alone
     - +5.5 ps
     - 0
     - +3.6 ps
     -
     - 0
     - 8,512 um2
   * - ``d2d_adapter``, hold on the routed wires (``top_clock_skew.rst``)
     - routed and filled, sign-off timing groups
     - +23.7 ps
     - 0
     - +11.7 ps
     -
     - 0
     - not read
   * - ``d2d_adapter_eco``, hold on the routed wires after the ECO's repairs
       (``top_clock_skew.rst``)
     - ECO routed and filled, sign-off timing groups
     - +10.3 ps
     - 0
     - +12.4 ps
     -
     - 0
     - not read
   * - ``lane_module``, SRAMs drawn at 3 mW, power and drop alone
       (``sram_power.rst``)
     - routed and filled, power and drop, then whole sign-off
     - +149.2 ps
     - 0
     - +12.4 ps
     -
     - 0
     - 3,107 um2
   * - ``lane_module`` and ``lane_module_eco``, ``make signoff`` and the
       release runs on commit aa50e49 (``release_1_1.rst``)
     - whole sign-off and release bars, SIGNOFF PASS in all four
     - +149.2 ps and +111.5 ps
     - 0
     - +12.4 ps and +10.4 ps
     -
     - 0
     - 3,107 and 3,338 um2
   * - ``d2d_adapter`` and ``d2d_adapter_eco``, ``make signoff`` on commit
       aa50e49 (``release_1_1.rst``)
     - whole sign-off, SIGNOFF PASS in both
     - +23.7 ps and +44.0 ps
     - 0
     - +11.7 ps and +11.6 ps
     -
     - 0
     - 7,187 and 8,630 um2
   * - ``lane_module_map_eco``, the functional ECO of revision 1.2 on the
       kit update's routed partition (``map_eco_lane_module.rst``)
     - edit, repair, fill and views, then the checks
     - +94.2 ps
     - 0
     - +11.1 ps
     -
     - 0
     - not read
   * - all six levels, ``make signoff`` and the release runs on commit
       649441a (``release_1_2.rst``)
     - whole sign-off and release bars, SIGNOFF PASS in all six
     - partitions +149.2, +111.5 and +111.3 ps; tops +23.7, +44.0 and
       +44.0 ps
     - 0
     - partitions +12.4, +10.4 and +10.4 ps; tops +11.7, +11.6 and
       +11.6 ps
     -
     - 0
     - partitions 3,107, 3,338 and 3,340 um2
   * - ``d2d_adapter_map_eco``, transmit map runs at the commitment and
       mutant 100 on commit 1bbbda5 (``map_commit_bench.rst``)
     - bench runs on the RTL of three revisions and two partition netlists;
       sign-off's function groups with a thirteenth run, FAIL on design
     -
     -
     -
     -
     -
     -
   * - ``lane_module_map_eco`` and ``d2d_adapter_map_eco``, area, power and
       hold buffers by kind from the release build of commit 649441a, and
       an STA at FF (``rev12_area_power.rst``)
     - read only, nothing laid out
     - +111.3 and +44.0 ps (sign-off)
     - 0
     - +10.4 and +11.6 ps (sign-off); 2,825 and 31,995 hold buffers
     -
     -
     - 3,340 and 8,630 um2 (sign-off)
   * - ``d2d_adapter_map_eco``, mutant 100 in sign-off's list on commit
       3c2594a (``map_commit_bench.rst``)
     - sign-off's function groups with twelve runs, the training run with
       the far map change; PASS, mutants 30 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
   * - ``lane_module_rev13``, laid out anew on the updated kit, seven
       attempts (``lane_module_rev13.rst``)
     - routed, filled and views, then the whole sign-off run
     - +145.0 ps (sign-off)
     - 0
     - +10.1 ps (sign-off); 2,015 hold buffers
     -
     - 0
     - 3,127 um2, 48.7% in ``make rev13-targets``
   * - ``d2d_adapter_rev13``, laid out anew on revision 1.3's partition
       views, two attempts (``d2d_adapter_rev13.rst``)
     - routed, filled and merged, then the whole sign-off run
     - +48.2 ps (sign-off)
     - 0
     - +10.9 ps (sign-off); 5,505 hold buffers
     -
     - 0
     - 5,973 um2 (sign-off)
   * - all eight levels, ``make signoff`` and the release runs on commit
       0ec2f6a (``release_1_3.rst``)
     - whole sign-off and release bars, SIGNOFF PASS in all eight
     - partitions +149.2, +111.5, +111.3 and +145.0 ps; tops +23.7, +44.0,
       +44.0 and +48.2 ps
     - 0
     - partitions +12.4, +10.4, +10.4 and +10.1 ps; tops +11.7, +11.6,
       +11.6 and +10.9 ps
     -
     - 0
     - partitions 3,107, 3,338, 3,340 and 3,127 um2
   * - ``lane_module_rev13``, the training fixes and the FIFO read bound,
       laid out again (``rev13_corrections.rst``)
     - routed, filled and views, then the whole sign-off run in ``make
       signoff`` on commit 94e8fba
     - +97.7 ps (sign-off)
     - 0
     - +10.5 ps (sign-off); 1,815 hold buffers
     -
     - 0
     - 3,147 um2, 48.85% by the targets' rule
   * - ``d2d_adapter_rev13``, laid out again on those views, routed hold
       repair at 12, 13 and 15 ps (``rev13_corrections.rst``)
     - routed, filled and merged, then the whole sign-off run in ``make
       signoff`` on commit 94e8fba
     - +20.4 ps (sign-off)
     - 0
     - +12.6 ps (sign-off); 8,008 hold buffers
     -
     - 0
     - 6,439 um2 (sign-off)
