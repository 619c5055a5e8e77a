Area, power and hold buffers of revision 1.2
============================================

Revision 1.2 is the functional ECO's pair of levels, ``lane_module_map_eco``
and ``d2d_adapter_map_eco`` (whose layout is the kit update top's). Every
figure here was read from the build of ``make signoff`` on commit 649441a
(Release 1.2: make signoff and the release runs on commit 649441a): the two
final DEFs, each level's sign-off output and the updated platform of that
build. ``make rev12-area REV12_BUILD=<that build>`` makes every table below
from those files, at four threads and under 2.3 GB. Nothing was laid out or
signed off again.

Cells by kind
-------------

``make cell-counts`` first refused the revision 1.2 DEFs, because the
functional ECO's cells (``map_eco_<n>_``) and the second half of a swapped
pair (``<name>_eco``) fitted no kind. The count now takes the first as logic
and the second as the kind of the cell it was split from, and
``make cell-counts-fails`` refuses an ``_eco`` name whose base fits no kind.
The table comes from::

    make cell-counts \
      CELL_COUNTS_PARTITION_DEF=<build>/lane_module_map_eco/final.def \
      CELL_COUNTS_TOP_DEF=<build>/d2d_adapter_map_eco/final.def

.. list-table:: Cells by kind, revision 1.2
   :header-rows: 1

   * - Kind
     - ``lane_module``, one copy
     - ``d2d_adapter``
     - block, 8 x ``lane_module`` + ``d2d_adapter``
   * - logic
     - 11,784
     - 7,486
     - 101,758
   * - sequential
     - 4,449
     - 7,239
     - 42,831
   * - clock tree
     - 177
     - 368
     - 1,784
   * - hold
     - 2,825
     - 31,995
     - 54,595
   * - repair
     - 2,435
     - 9,296
     - 28,776
   * - port buffers
     - 1,211
     - 11,032
     - 20,720
   * - mesh repeaters
     - 0
     - 1,024
     - 1,024
   * - taps
     - 1,722
     - 12,301
     - 26,077
   * - ties
     - 541
     - 4
     - 4,332
   * - placed cells
     - 25,144
     - 80,745
     - 281,897
   * - placed cells without taps
     - 23,422
     - 68,444
     - 255,820
   * - SRAMs
     - 4
     - 0
     - 32
   * - fill
     - 191,033
     - 912,322
     - 2,440,586

Hold buffers are 54,595 of the block's 255,820 placed cells (21%), and the
top holds 31,995 of them, against 20,449 in the frozen top (the same count on
``d2d_adapter/final.def`` of the build). The kit update ECO added the
difference, and the functional ECO left the top as it was.

Partition area
--------------

``scripts/area_by_kind.py`` takes each cell's LEF size and counts the core
as ``make map-targets`` does (12,193.1 um2, without fill, taps and decaps).
It gives the same 50.43%. The frozen partition (``lane_module/final.def``
with the installed kit's LEFs) is beside it.

.. list-table:: Cell area of ``lane_module`` by kind (um2)
   :header-rows: 1

   * - Kind
     - Frozen
     - Revision 1.2
     - Change
     - Share of the core, 1.2
   * - SRAMs
     - 2,809.0
     - 2,809.0
     - 0
     - 23.04%
   * - sequential
     - 1,627.3
     - 1,628.3
     - +1.0
     - 13.35%
   * - logic
     - 1,020.9
     - 1,096.3
     - +75.4
     - 8.99%
   * - hold buffers
     - 188.4
     - 276.2
     - +87.8
     - 2.26%
   * - repair
     - 165.8
     - 176.2
     - +10.4
     - 1.45%
   * - port buffers
     - 70.7
     - 106.0
     - +35.3
     - 0.87%
   * - clock tree
     - 33.6
     - 33.6
     - 0
     - 0.28%
   * - ties
     - 0.1
     - 23.7
     - +23.6
     - 0.19%
   * - all counted
     - 5,915.8 (48.52%)
     - 6,149.3 (50.43%)
     - +233.5
     - 50.43%

The 49% bound is 5,974.6 um2, so revision 1.2 is 174.7 um2 over it and 418.6
um2 over the 47% plan. The SRAMs and registers are fixed by the RTL. Of the
233.5 um2 that the kit update and the functional ECO added, hold buffers
took 87.8 (the withdrawn ``HB1xp67`` chains became ``BUFx3`` and ``BUFx4``
chains of about twice as many cells), the four-input cells that became
pairs 75.4, the port buffers that were ``HB1xp67`` and are now ``BUFx3``
35.3, and the ties of the electrical repair 23.6.

Power at the workload
---------------------

Sign-off's power step (``signoff/power`` of each level) times the layout at
TT with its TT SPEF and annotates every pin with the activity of the
testbench's ``workload`` test (seed 1, 0.943 ns, 271.47 Gb/s a module), and
it writes every instance's internal, switching and leakage power to
``instances.tsv``. Its report gives only clock, sequential, combinational
and macro sums, so ``scripts/power_by_kind.py`` sums that table by the
kinds of the cell count. The top's table gives its partitions no power of
their own, and sign-off adds each partition's own run to the top's total
(283.43 mW = 69.10 + 8 x 26.79). The partition's instances add to 26.707 mW
against the 26.791 mW of its report, and the 0.084 mW between them is on
nets that no instance drives (its input ports). The sum refuses a table
without its columns or with a cell of no kind, and was seen to refuse the
hold cell table given in place of the power table.

.. list-table:: Power by kind at the workload, TT (mW)
   :header-rows: 1

   * - Kind
     - Top's own cells
     - One partition
     - Block
     - Share of the block
     - Block internal / switching / leakage
   * - SRAMs
     - 0
     - 11.915
     - 95.32
     - 33.7%
     - 91.20 / 0 / 4.125
   * - registers and clock gates
     - 14.647
     - 6.658
     - 67.91
     - 24.0%
     - 57.08 / 10.82 / 0.014
   * - repair buffers
     - 17.277
     - 2.949
     - 40.87
     - 14.5%
     - 8.20 / 32.66 / 0.017
   * - hold buffers
     - 16.233
     - 1.191
     - 25.76
     - 9.1%
     - 20.25 / 5.50 / 0.007
   * - clock tree
     - 4.306
     - 2.033
     - 20.57
     - 7.3%
     - 6.54 / 13.98 / 0.050
   * - port buffers
     - 8.952
     - 0.887
     - 16.05
     - 5.7%
     - 7.77 / 8.16 / 0.112
   * - logic
     - 4.968
     - 1.073
     - 13.55
     - 4.8%
     - 3.83 / 9.71 / 0.013
   * - mesh repeaters
     - 2.717
     - 0
     - 2.72
     - 1.0%
     - 0.50 / 2.22 / 0.000
   * - total
     - 69.099
     - 26.707
     - 282.75
     - 100%
     - 195.37 / 83.05 / 4.337

Leakage is 4.3 mW of the block, 95% of it in the SRAMs. In the top's own
cells the hold buffers take 23.5% of the power and the repair buffers 25.0%,
more than its registers (21.2%). A hold buffer of the top draws 0.51 uW on
average, and 12.6 of its 16.2 mW are internal power, because every buffer
passes the stream data's toggles.

Hold buffers by endpoint group
------------------------------

``scripts/hold_groups.tcl`` loads each level in OpenROAD as sign-off's FF
run does: the updated FF Liberty (the partition's FF view at the top), the
sign-off layout, sign-off's FF SPEF, and the effective SDC that sign-off's
functional FF run wrote (``timing/func/FF/effective.sdc``), with on-chip
variation. It follows every hold buffer forward through hold, port and
repair buffers to its ends, and back to its source, and reports the worst
hold path into each end as JSON. ``scripts/hold_groups.py`` groups the
buffers by source and first end, splits each worst path into the terms
below, and a second pass writes ``report_checks -path_delay min -format
full_clock_expanded`` for the three ends of greatest need in each group
(``build/rev12_area/<level>/report_<group>.rpt``). Only functional mode at
FF was timed here. Sign-off reads the same hold slack in both modes at FF
on both levels, and at SS and TT hold is 5 to 32 ps looser.

The terms are means over a group's ends, in ps at FF. Launch is the launch
clock's arrival (for a port, the virtual clock's latency or the reference
pin's arrival that the SDC gives it), and capture the capture clock's
arrival at the register, both with their derates. Derate is the part of the
two clock paths that the 5% derates add, less the reconvergence credit. The
data delay is the path without its hold buffers. Need is the delay that
hold buffers must add for the flow's 10 ps margin: capture, uncertainty and
hold time, plus 10, less launch and data. Buffer delay is what the hold
buffers add now.

.. list-table:: Hold buffers of the top, ``d2d_adapter_map_eco``, func, FF
   :header-rows: 1

   * - Group
     - Buffers (um2)
     - Ends
     - Launch
     - Capture
     - Derate
     - Unc.
     - Hold time
     - Data
     - Need, mean / max
     - Buffer delay
     - Slack
     - Setup at SS, worst
   * - stream inputs (``st_tx_*``) to ``u_stream<m>.tx_*_out``
     - 19,942 (1,855.5)
     - 2,230
     - 202.3
     - 219.3
     - 13.2
     - 8.0
     - 6.3
     - 18.3
     - 21.1 / 42.5
     - 116.1
     - 105.0
     - 56.7
   * - mesh inputs to ``u_mesh.*_stage1``
     - 1,969 (187.7)
     - 960
     - 203.2
     - 213.2
     - 10.2
     - 8.0
     - 4.8
     - 66.0
     - -33.2 / 10.4
     - 52.3
     - 95.5
     - 44.0
   * - mesh stage to stage
     - 0
     - 0
     -
     -
     -
     -
     -
     -
     -
     -
     - 127.8 at worst
     - 242.9
   * - mesh and stream outputs
     - 0
     - 0
     -
     -
     -
     -
     -
     -
     -
     -
     - 29.1 at worst
     - 81.6
   * - partition outputs (``st_rx_data``, ``cfg_rdata``) to top registers
     - 9,473 (883.1)
     - 2,092
     - 101.1
     - 219.5
     - 15.8
     - 8.0
     - 6.8
     - 154.2
     - -11.1 / 12.2
     - 59.5
     - 80.6
     - 498.3
   * - top registers to partition inputs
     - 0
     - 0
     -
     -
     -
     -
     -
     -
     -
     -
     - 42.7 at worst
     - 518.5
   * - PHY receive, ``phy_rx_*`` to the partitions
     - 225 (19.7)
     - 225
     - 0
     - 23.8
     - 1.1
     - 8.0
     - -27.7
     - 12.3
     - 1.7 / 4.4
     - 11.0
     - 19.3
     - 368.0
   * - register port inputs
     - 90 (8.6)
     - 49
     - 32.2
     - 38.1
     - 3.5
     - 8.0
     - 5.4
     - 17.6
     - 11.6 / 12.8
     - 26.1
     - 24.5
     - 5,826
   * - scan links and ports
     - 240 (21.9)
     - 179
     - 179.3
     - 205.5
     - 34.3
     - -22.1
     - 11.3
     - 38.5
     - 2.1 / 46.9
     - 21.4
     - 29.3
     - 237.2
   * - other register to register
     - 56 (5.3)
     - 17
     - 164.9
     - 218.7
     - 18.5
     - -0.8
     - 6.9
     - 98.4
     - -24.1 / 14.8
     - 55.9
     - 90.0
     - 71.5
   * - all
     - 31,995 (2,981.9)
     - 5,752
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -

For the groups without buffers, the slack and setup columns give the worst
of their ends from sign-off's own tables (``sta.tsv`` at FF and SS). The
port and PHY groups launch from the SDC's terms: the virtual clocks take the
mean arrival at the top's core_clk registers (203.2 ps at FF, 331.4 ps at
SS) as source latency, which is not derated, and the PHY receive ports
count from ``fwd_clk<m>`` at its own pin with no latency. The hold time of
the PHY receive group is that of the partition's view at ``phy_rx_data``,
which is negative. The scan group mixes ``core_clk``, ``fwd_clk`` and
``reg_clk`` links, so its uncertainty column, which is computed from the
required time, is not the SDC's 8 ps there.

The top's buffers are not where its need is. 5,752 ends carry them, and the
worst path into an end has 105 ps of slack on average at the stream inputs
and 80 to 96 ps at the mesh inputs and partition outputs, against the 10 ps
that the flow keeps. A stream input needs 21.1 ps on average and carries a
chain of eight to thirteen buffers, 9.7 on average (lines from
``report_stream_in.rpt``, ns)::

      0.2032    0.2032   clock network delay (ideal)
      0.0117    0.2162 v input3662/Y (BUFx3_ASAP7_75t_R)
      0.0162    0.2324 v hold34654/Y (BUFx4_ASAP7_75t_R)
      ...       (ten more hold buffers)
      0.0167    0.3742 v hold65962/Y (BUFx4_ASAP7_75t_R)
      0.0001    0.3742 v u_stream0.tx_data_out[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      0.0321    0.2311 ^ clkbuf_leaf_1_core_clk_registers/Y (BUFx6f_ASAP7_75t_L)
      0.0027    0.2337 ^ u_stream0.tx_data_out[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0080    0.2417   clock uncertainty
      0.0070    0.2487   library hold time
                0.1256   slack (MET)

The buffers' names come from every repair that the top has been through.
The frozen flow's hold repair on the global routes at FF found 123 ends
under the margin and inserted 7,214 buffers (``groute_fast.log`` of the
frozen top), and the kit update ECO's repair added 10,192 cells, most of
them hold buffers (Kit update ECO of the top, ECO of the top with the new
grid). The router pads an end that meets the margin narrowly, for coupling and
variation, unless its options say otherwise, and only the repair on the
routed wires (``flow/d2d_adapter/hold.tcl``) takes the options that
prevent it. The stream inputs pay for it at SS: the worst stream input
setup is 81.7 ps from a port and 56.7 ps into ``u_stream2.tx_valid_out``.

.. list-table:: Hold buffers of the partition, ``lane_module_map_eco``, func, FF
   :header-rows: 1

   * - Group
     - Buffers (um2)
     - Ends
     - Launch
     - Capture
     - Derate
     - Unc.
     - Hold time
     - Data
     - Need, mean / max
     - Buffer delay
     - Slack
     - Setup at SS, worst
   * - PHY receive, ``phy_rx_*`` on ``fwd_clk`` into the phase FIFO's five
       entries
     - 1,733 (173.0)
     - 1,460 (292 ports)
     - 0
     - 71.8
     - 3.4
     - 8.0
     - 4.9
     - 13.0
     - 81.7 / 91.5
     - 95.3
     - 23.6
     - 385.9
   * - core_clk input ports (``st_tx_data``, ``ctl_frame``)
     - 793 (76.4)
     - 273
     - 90.4
     - 105.9
     - 9.8
     - 8.0
     - 7.8
     - 10.0
     - 31.3 / 33.3
     - 42.7
     - 21.4
     - 281.2
   * - SRAM inputs (``wd_in``, ``ce_in``)
     - 129 (11.7)
     - 96
     - 88.9
     - 109.6
     - 16.6
     - -5.4
     - 50.0
     - 67.9
     - 14.1 / 21.1
     - 38.4
     - 34.3
     - 198.8
   * - scan links and ports
     - 123 (10.9)
     - 115
     - 61.6
     - 74.7
     - 9.8
     - 2.0
     - 9.8
     - 36.6
     - 1.3 / 34.0
     - 15.1
     - 23.8
     - 281.7
   * - output ports
     - 0
     - 0
     -
     -
     -
     -
     -
     -
     -
     -
     - 18.7 at worst
     -
   * - other register to register
     - 47 (4.2)
     - 47
     - 90.4
     - 104.4
     - 9.7
     - 8.0
     - 7.1
     - 37.4
     - 1.8 / 12.6
     - 13.0
     - 21.3
     - 164.6
   * - all
     - 2,825 (276.2)
     - 1,991
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -

The partition's core_clk ports count from the register that the SDC's
library takes as the mean arrival (``u_phase_fifo.read_ctl[2]``, 90.4 ps
early), and the reconvergence credit is 0 on those paths. The SRAM's check
takes twice the derate, which the uncertainty column of that row absorbs.
The paths that the SRAMs' read data launch have 210 ps of hold at worst
(``sram_reads.rpt``).
The partition's need is real, unlike the top's. Its ends keep 11 to 14 ps
above the margin on average (24 ps at the SRAMs), from the repair's own
margins of 11 and 12 ps and the 17 ps step of a ``BUFx4``. The PHY receive group is 61% of the partition's hold
buffers. Its ports count from ``fwd_clk`` at the pin with no latency, and
the entries' clock runs through the port buffer, the root buffer, the
entry's clock gate and two levels below it (``report_phy_rx.rpt``, ns)::

      0.0063    0.0063 ^ fwd_clk (in)
      0.0130    0.0193 ^ clkbuf_0_fwd_clk/Y (BUFx12f_ASAP7_75t_SL)
      0.0132    0.0325 ^ u_phase_fifo.g_entry[3].u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
      0.0143    0.0467 ^ clkbuf_0__04701_/Y (BUFx12f_ASAP7_75t_SL)
      0.0263    0.0730 ^ clkbuf_leaf_0__04701_/Y (BUFx12f_ASAP7_75t_SL)
      0.0031    0.0761 ^ u_phase_fifo.g_entry[3].word[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Delay per area of the kept buffers
----------------------------------

``scripts/delay_per_area.py`` reads the updated FF Liberty at 10 ps input
slew and 1 fF load, the mean of rise and fall.

.. list-table:: Kept buffers at FF, and inverter pairs
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Delay (ps)
     - ps per um2
   * - ``BUFx4_ASAP7_75t_R``
     - 0.10206
     - 18.23
     - 178.6
   * - two ``INVx1_ASAP7_75t_R``
     - 0.08748
     - 14.15
     - 161.8
   * - ``BUFx4_ASAP7_75t_L``
     - 0.10206
     - 15.60
     - 152.9
   * - ``BUFx3_ASAP7_75t_R``
     - 0.08748
     - 12.96
     - 148.2
   * - ``BUFx5_ASAP7_75t_R``
     - 0.11664
     - 15.89
     - 136.2
   * - ``BUFx4f_ASAP7_75t_R``
     - 0.11664
     - 12.73
     - 109.1

Two ``INVxp67_ASAP7_75t_R`` would give 196.1 ps/um2, but ``*xp*`` is a
don't-use pattern of both levels. ``BUFx4_ASAP7_75t_R`` gives 17% more
delay per area than ``BUFx3_ASAP7_75t_R``, and in place it gave 17.5 ps at
the top and 16.9 ps in the partition (mean of 12,417 and 7,851 readings in
the worst paths). At SS it gives 38.1 ps, 2.1 times its FF delay, so every
picosecond of hold buffer at FF costs about 2 ps of setup at SS. The
expected counts in Revision 1.3 layout plan (Top, Partition) follow
from these figures.

What was not done
-----------------

Shift mode and the TT and SS corners were not timed in the STA here. The
power of a layout with fewer hold buffers was not computed, and the savings
in the plan scale today's power by the count.
