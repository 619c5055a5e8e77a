Wire fan at the middle of the top
=================================

The picture of the routed top shows a wide fan of wires over modules 3 and
4, running on M7 from the north band and from the south band toward the
middle of the partitions' height. The routed top (``final.def`` built by
the scripts of commit e27f411, whose layout is that of commit a0d9cd1) was
read to name these nets. The wire segments of every net were summed by
layer inside the outlines of ``u_lane3`` and ``u_lane4``, and the tracks
were counted as the distinct x positions of M7 segments and y positions of
M6 segments there. The top can use only M6 and M7 over a partition, whose
view blocks M1 to M5. Each partition spans 1,242 M7 tracks and 2,497 M6
tracks.

Nets
----

.. list-table:: Top wires over the partitions of modules 3 and 4 in the
   routed top
   :header-rows: 1

   * - Nets
     - Count
     - ``u_lane3``, M7
     - ``u_lane3``, M6
     - ``u_lane4``, M7
     - ``u_lane4``, M6
   * - mesh link, first register to the channel 4 repeater
     - 1,223
     - 14,153 um, 1,116 tracks
     - 19,777 um, 937 tracks
     - 14,441 um, 1,109 tracks
     - 18,754 um, 1,007 tracks
   * - mesh link, channel 4 repeater to the second register
     - 984
     - 1,906 um, 895 tracks
     - 37,456 um, 1,340 tracks
     - 1,550 um, 794 tracks
     - 37,867 um, 1,254 tracks
   * - configuration, slot and training control
     - 278
     - 1,411 um, 335 tracks
     - 2,348 um, 240 tracks
     - 910 um, 278 tracks
     - 1,551 um, 191 tracks
   * - other logic and repair nets
     - 1,279
     - 955 um, 453 tracks
     - 2,095 um, 233 tracks
     - 667 um, 413 tracks
     - 1,918 um, 221 tracks
   * - stream, clock and scan
     - 1,062
     - 41 um
     - 64 um
     - 54 um
     - 81 um
   * - all
     - 4,826
     - 18,465 um, 1,219 tracks
     - 61,740 um, 1,665 tracks
     - 17,622 um, 1,196 tracks
     - 60,172 um, 1,644 tracks

The fan is the mesh link. The eastward bits run from their first register
in channel 2 to their repeater in channel 4 across ``u_lane2`` and
``u_lane3``, and the westward bits from channel 6 across ``u_lane5`` and
``u_lane4``. These nets carry 77% of the M7 over ``u_lane3`` and 82% over
``u_lane4``. The other half of each long run, from the repeater on to the
second register, crosses the same partitions straight along M6 with
little M7. M5 over the partitions holds only the pin stubs at their edges
(26 um each).

Cause
-----

Each mesh register drives its run through an inverter, because the kit's
scan flop has only an inverted output. The floorplan holds every register
and repeater level with its bit through global placement, but not the
inverter. The global placer drew the inverters toward the ends of their
channel, up to 72 um from their register (median 22 um, 632 of 972 further
than 10 um). The slew repair at placement then buffered each run from the
inverter's place, and its buffers landed in the north and south bands of
modules 2 to 5, where they joined the bands' regions. Each bit thus climbs
from its row to a band and back down to its repeater on M7. One bit::

    mesh_repeater_e_300  BUFx4   (365.364, 101.52)
      <- load_slew15156  BUFx5   (356.454, 167.40)   M6 8.3 um, M7 65.8 um
      <- rebuffer48907   BUFx4   (322.920, 167.40)   M6 29.6 um, M7 5.2 um
      <- rebuffer46450   BUFx6f  (289.926, 167.40)   M6 25.0 um
      <- load_slew15155  BUFx6f  (239.760, 167.40)   M6 39.3 um, M7 4.6 um
      <- load_slew15154  BUFx5   (206.766, 167.40)
      <- _20573_         INVx2   (194.724, 162.54)
      <- rebuffer45887, rebuffer45886
      <- u_mesh.east_stage1[300]  SDFHx1  (185.598, 100.17)

The runs that start at a held cell show no fan. From the port buffers in
the end columns and from the repeaters in channel 4 the repair buffers
stand level with their bit in the next channel (1, 3, 5 or 7). The same
detour is found on the runs from the second registers to the end columns,
over modules 0, 1, 6 and 7.

The wires are long for no functional reason. Driver and load of every bit
stand level with its pins by the floorplan, and the architecture needs only
a straight run along M6.

Fix
---

The proposed fix holds each mesh register's output inverters beside the
register, level with the bit, through global placement, in the mesh step
of the floorplan, as the registers are held already. The placement step
releases them after global placement together with the registers. The
change is not applied to the flow.

The fix was tried on a copy of the top's layout scripts, from the same
synthesized netlist and partition views as the main build, through every
stage of the top's flow to the filled layout, at two threads. The current
scripts, run the same way through placement, gave exactly the components of
the main build's placed top. Timing was read by the top's own timing script
on extracted parasitics, and the wires by summing the routed segments as
above.

.. list-table:: The top with and without the inverters held
   :header-rows: 1

   * - Figure
     - Current scripts
     - Inverters held
   * - cells between first register and repeater standing in the bands,
       after placement
     - 2,113 of 3,449
     - 256 of 2,176
   * - cells between second register and output port standing in the
       bands, after placement
     - 2,157 of 4,608
     - 256 of 3,200
   * - M7 over ``u_lane3`` and ``u_lane4``, routed
     - 18,465 um and 17,622 um
     - 5,942 um and 5,926 um
   * - of which mesh, first register to repeater
     - 14,153 um and 14,441 um
     - 2,446 um and 3,265 um
   * - M6 over ``u_lane3`` and ``u_lane4``, routed
     - 61,740 um and 60,172 um
     - 80,008 um and 81,551 um
   * - M6 tracks used over ``u_lane3`` and ``u_lane4``, of 2,497
     - 1,665 and 1,644
     - 1,961 and 1,829
   * - signal wire, all layers
     - 1,383,271 um
     - 1,168,060 um
   * - M7, whole die
     - 154,446 um
     - 46,092 um
   * - router violations
     - 0
     - 0
   * - placed cells without taps
     - 56,298
     - 48,800
   * - repair buffers and hold buffers
     - 13,602 and 15,534
     - 7,577 and 14,189
   * - func setup at SS and FF
     - +31.3 ps and +201.9 ps
     - +46.7 ps and +247.6 ps
   * - func hold at SS and FF
     - +24.0 ps and +10.1 ps
     - +23.7 ps and +9.6 ps
   * - shift setup and hold at FF
     - +534.8 ps and +10.1 ps
     - +624.2 ps and +9.6 ps
   * - ``core_clk`` mean arrival at the top's registers, SS
     - 346.8 ps
     - 311.4 ps
   * - partition pins apart, top registers from the partitions' registers
     - 7.3 ps, 20.6 ps
     - 3.1 ps, 11.9 ps

The 256 cells that stay in the bands belong to bits 0 to 31 and 479 to
511, whose rows lie within about 10 um of a band, in both runs. With the
inverters held, the mesh runs cross the partitions on M6 as the floorplan
planned, and the top loses 7,498 cells, most of them repair buffers. The
tree comes out 35 ps earlier, so the insertion delay that chip integration
reads changes with the fix.

What was not checked
--------------------

The trial's layout was not run through sign-off, the drop analysis, the
GDS merge, flat timing or the scan and reset checks, and its timing comes
from the flow's own extraction, not sign-off's. Fast-corner hold in func
ends at +9.6 ps, inside the flow's hold margin of 10 ps. The figures of the
current scripts are read from the main build's routed top, whose sign-off
gives +25.3 ps of setup at SS and +9.9 ps of hold at FF.
