Top of revision 1.3: hold and repair buffers on the updated kit
===============================================================

``make d2d_adapter_rev13-gds`` lays the top out anew on the updated kit with
revision 1.2's floorplan, on revision 1.3's partition views. The released
top flow runs unchanged but for three scripts of ``flow/d2d_adapter_rev13``:
the updated kit's path and kept ``BUFx3`` cells for the balance chain
(``settings.tcl``), and the repairs (``resize.tcl``, ``groute.tcl``).
Revision 1.2's top holds 31,995 hold buffers, and a quarter of that is the
target (Area, power and hold buffers of revision 1.2). Counts are from
``make rev13-cell-counts``; setup is the flow's own at SS on global routes.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hold buffers
     - Repair buffers
     - Placed cells without taps
     - Setup on global routes
   * - revision 1.2 (kit update ECO of the frozen top)
     - 31,995
     - 9,296
     - 68,444
     - not read
   * - hold padding only on ends under the margin, in every pass
     - 5,061
     - 15,345
     - 47,422
     - +9.8 ps
   * - setup after the tree repaired only where it misses
     - 5,505
     - 7,862
     - 40,407
     - -5.4 ps

Revision 1.2's hold buffers padded ends that met the margin narrowly: the
router's hold repair on the estimated and global routes pads those too, and
only the pass on the routed wires kept to the ends under the margin. The
stream inputs' first registers kept 105 ps of hold slack on average at FF
under them. With the router's option for ends under the margin in every pass
(``tools/hold_hooks.tcl``), the first attempt put in 5,061.

That attempt's setup repair after the tree put in 9,567 buffers, although
setup was met by 15.9 ps there, because the router's repair aims beyond the
target on estimated wires and sizes every cell together. The repair now runs
there only if setup misses, and the repair on the global routes keeps the
margin for wires. It leaves one end at -5.4 ps on the global routes, the
configuration bus into ``u_lane0/cfg_valid``, launched 392 ps into the tree
at the hub and run across 350 um of the top to the westmost partition.
Sign-off's timing groups on the routed top pass (setup and hold, every mode
and corner), since routing took 20 to 45 ps off the global routes' estimate,
as on revision 1.2.

The stream input bank of the Revision 1.3 layout plan (T0 on a tree of its
own, 30 ps ahead) was not built: the target was met without it, and it is
what would be tried next for the 5,100 buffers that remain at the stream
inputs: 4,866 between the port buffers and T0 (``u_stream<m>.tx_data_out``)
and about 230 ahead of the port buffers. The whole sign-off run of the level is in the release 1.3 record.
