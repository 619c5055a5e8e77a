Static IR drop of the first top floorplan
=========================================

The first floorplan of ``d2d_adapter`` was run through a static drop analysis
before the partitions were hardened, to see whether the top's share of 2.0%
per rail holds with the real bump positions as sources. The top was
synthesized from its RTL with each partition as a timing view, placed
(``make d2d_adapter-ir``, 4 threads), and each rail was solved once for the
estimated power and once for a bound.

The partition was a throwaway abstract made from the port table and the
plan: an outline of 79.488 x 159.84 um, pins on the north and south edges on
M5, and VDD and VSS strap pins on M5 at a pitch of 5.184 um across its
height. Every figure that rests on it is an estimate.

Power
-----

No activity was simulated. The block was taken at 1.8 W/mm2 over the die
(0.1374 mm2, 247.3 mW), with the 32 SRAMs at 3 mW each (96 mW) inside that
figure. The rest was split by the planned cell counts, 26,000 in each
partition and 18,000 at the top. The bound adds the SRAMs on top of the
1.8 W/mm2. Each partition's power is drawn at its M5 pins, and the top's is
spread evenly over its own 34,716 cells (taps left out).

.. list-table::
   :header-rows: 1

   * - Case
     - Block
     - Each partition
     - Top's own cells
   * - estimate
     - 247.3 mW
     - 29.41 mW (12 mW of SRAM)
     - 12.05 mW
   * - bound
     - 343.3 mW
     - 40.45 mW (12 mW of SRAM)
     - 19.70 mW

Sources
-------

The 95 bumps of the 40 um checkerboard (48 VDD, 47 VSS) were given as
sources of 16 um squares at their real places, each feeding the M9 straps of
its net under the pad. The grid was M1 and M2 rails, M5 straps in the bands
and channels, M8 and M9 straps of 1.6 um at 8 um for each net, and stacked
vias down to the partitions' M5 pins. M8 and M9 took 8.4 and 8.9 ohm per um of
minimum-width wire from the platform's extraction rules, since its RC
settings give them none.

Results
-------

The connectivity check found every shape of both nets joined. From the
VDD report of the estimate::

    Total power      : 2.47e-01 W
    Supply voltage   : 6.30e-01 V
    Worstcase IR drop: 3.90e-03 V
    Percentage drop  : 0.62 %

.. list-table::
   :header-rows: 1

   * - Case
     - Rail
     - Worst drop
     - Share of 0.63 V
     - At partition pins
     - At top cells
   * - estimate
     - VDD
     - 3.90 mV
     - 0.62%
     - 3.90 mV
     - 3.38 mV
   * - estimate
     - VSS
     - 3.91 mV
     - 0.62%
     - 3.82 mV
     - 3.91 mV
   * - bound
     - VDD
     - 5.40 mV
     - 0.86%
     - 5.40 mV
     - 5.10 mV
   * - bound
     - VSS
     - 6.15 mV
     - 0.98%
     - 5.26 mV
     - 6.15 mV

The worst VDD drop lies in the middle of a partition (u_lane6, between two
bump rows), and the worst VSS drop in the north band beside channel 6. The
top's share of 2.0% holds in both cases, with more than half of it to
spare. The plan had expected 1.2 to 1.4% for this bump pitch, scaled from a
50 um alternating array. The full-width M8 and M9 mesh with a pad-wide feed
does better than that scaling.

What this leaves out
--------------------

* The partitions' own drop from their M5 pins to their rails, which has its
  own 0.5% share and is judged on the hardened partition.
* Real activity. The powers are the planned density and cell counts, not a
  simulated workload, and sign-off's drop will follow its own power figure.
* The partition's real supply pins. The abstract's strap pitch and width are
  assumed, and the stacks that land on them follow from that.
* The clock tree, hold buffers and timing repair after placement, which add
  cells to the top.
* Current density, which the PDK does not limit.
* DRC of the grid and its via stacks, which was not run.

The analysis is to be repeated on the hardened partition's abstract and with
sign-off's own power figure.
