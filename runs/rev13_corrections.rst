Revision 1.3: training and register port corrections and the FIFO read bound
============================================================================

Revision 1.3 as released in commit 0ec2f6a had four faults of the RTL, all
inherited from revision 1.1, and two checks weaker than the Specification
and the requirements ask for. This record gives each cause and its fix, the
runs that show them, and the new layout of both levels. The errata of
revisions 1.1 and 1.2, whose RTL keeps the faults, are in the Interface
specification (Revisions and errata).

Faults and runs
---------------

Each fix is in ``rev13/rtl_fixes.patch``, applied after ``rev13/rtl.patch``.
Each run is in revision 1.3's bench copy (``rev13/bench.patch``); the
released bench is unchanged. ``make rev13-fix-runs`` builds the RTL without
the fixes and passes only when each run fails there with a check of its own.
All four failed there with the errors below, and passed on the fixed RTL
and on the partition netlist (``make rev13-bench``, ``make
rev13-bench-gates``).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Cause and fix
     - First error without the fix
   * - lane_info_bits
     - Check compared bits 15 to 3 of each lane only, and Map and Far map
       read the information bits from one lane. A lane wrong only in bits
       2 to 0 passed, and corrupted three bits of every word that it
       carried. Check now also fails a lane whose bits 2 to 0 differ from
       the value that 10 or more of the 18 lanes carry in that cycle, so the
       lowest working lane has passed all 16 bits.
     - module 4: ``st_rx_data`` not 0 while the receive side is not in
       traffic (the information word misread, pattern words delivered)
   * - lane_slot_early
     - Seek loaded the receive count from the lowest lane in step, so one
       lane in step with a wrong slot set a count that failed every good
       lane. It now loads it from the lowest lane that is in step with the
       same slot as the two lanes above it, which two failed lanes cannot
       imitate.
     - module 0: block pattern wrong on lane 0 (training failed, 0 sent)
   * - slip_last_frame
     - The transmit side entered traffic at the slot 0 after LAST without
       looking at ``TRAINING``, which a slip or lost clock in that frame
       had cleared. It now enters traffic only while ``TRAINING`` is set.
     - module 0: ``phy_tx_ctl`` 0101 after a fault in its LAST frame
   * - reset_after_done
     - A core reset cleared the register port's done at once, while the
       synchronised done could still finish the request, and the response
       registers reloaded at the ``reg_clk`` edge that took them. Done, and
       with it the response, now stays through a core reset until the
       request is lowered.
     - register response changed from 4d440103 (dropped 0) to 00000000
       (dropped 1) while answered

The reset_after_done value check alone passed on the faulty RTL at every
offset from 20.0 to 23.0 ns, because simulation resolves the race in one
order; the response check, a module of the bench bound into ``reg_port``,
is what fails. A first version of that check read ``dut.u_reg_port``
directly, and sign-off's power run, which runs the bench on the routed
top's netlist, stopped with "Can't find definition of 'u_reg_port'". The
bound check builds on netlists, where the module is gone.

The four runs are not among the twelve runs of the sign-off configuration,
which holds twelve at most, so sign-off's mutant draw is judged by the
twelve released runs alone. The new logic left three survivors in those
draws (partition 1, top 20 and 25), and lane_number_bits, lane_slot_pair
and lane_info_votes were added to catch them on copies of the RTL with each
mutant (``make rev13-mutant-1``, ``-20``, ``-25``, Verification plan,
Training and register port runs).

FIFO read bound
---------------

The constraints bounded every ``fwd_clk`` to ``core_clk`` path at one
period, with the reason that a FIFO word is at least one cycle old when
read. The Specification reads a word as early as 1 − u cycles after its
write and bounds the entries into R1 at 471 ps. Revision 1.3 now has its
own mode files (``constraints/lane_module/func_rev13.sdc`` and the others),
which add ``phase_fifo.sdc``, and flat timing reads
``constraints/d2d_adapter/func_rev13.sdc``. The frozen and ECO levels keep
their constraints, so their layouts are unchanged.

In the partition's whole run the worst FIFO path, ``g_entry[1].word[113]``
into ``read_data[113]``, arrives at 250.2 ps against the bound of 471 ps
less 59.2 ps of setup, +161.6 ps at SS. Flat timing gives the same path
+161.2 ps in every module. The bound costs the layout nothing: the read
multiplexer stands beside the entries.

CI
--

``make test`` now runs revision 1.3's function checks, its placement with
the refusal cases, equivalence and early checks on its own configuration,
its views, scan shift and top placement with the floorplan checks, its reset
check and ``make rev13-fix-runs``. On commit 94e8fba, in a clean clone with an empty ``HOME``, ``.ci/run``
passed in 1,747 s (29 minutes), niced beside ``make signoff``, whose two
whole runs held ten to twelve threads. Release 1.3's job took 680 s on an
idle machine. A first try of the new job failed on sign-off's design check,
which refuses a bench that reaches inside the design (``bind reg_port`` in
``d2d_adapter_tb.sv``); the response check now stands in a file of its own
that only the project's runs read.

Layout
------

Both levels were laid out again from the fixed RTL with revision 1.3's
scripts at six threads, in the working build and again in ``make signoff``,
which gave the same figures. The partition's new logic (three votes of 18
lanes, 17 slot comparators) costs 0.17% of utilization.

.. list-table:: Partition, whole sign-off run
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Now
   * - utilization (``make rev13-targets``)
     - 48.68%
     - 48.85%
   * - placed cells without taps, hold buffers
     - 19,587, 2,015
     - 19,755, 1,815
   * - setup at SS
     - +145.0 ps
     - +97.7 ps, ``frame[0]`` into ``u_training.tx_next_frame[15]``
   * - hold at FF
     - +10.1 ps
     - +10.5 ps, ``u_config.shadow_write_data[2]`` into ``u_tx_ram1``
   * - power at the workload
     - 26.84 mW
     - 26.74 mW

The top was laid out three times, each time from the routed repair's
margin over the flow's 10 ps, after reading sign-off's worst hold path.
Sign-off's extraction reads the shortest paths of the middle modules faster
than the router's, mostly on the capture clock's branch.

.. list-table:: Top, routed repair margin
   :header-rows: 1

   * - Margin
     - Router's worst hold after the repair
     - Sign-off's worst hold at FF
     - Sign-off's setup at SS
   * - 12 ps (release 1.3's)
     - +12.0 ps
     - +9.4 ps, ``st_tx_data3[120]`` into T0
     - +20.5 ps
   * - 13 ps
     - +10.7 ps (func)
     - +9.4 ps, ``u_stream4`` scan link into ``rx_data_out[191]``, which
       the router read as +14.5 ps; 20 ends under 10 ps
     - +20.5 ps
   * - 15 ps, kept
     - +13.9 ps (func), +15.0 ps (shift)
     - +12.6 ps, ``st_tx_data3[216]`` into T0
     - +20.4 ps, ``u_lane1``'s chain 5 out to ``scan_out[20]`` in func

With 15 ps the routed repair adds 540 buffers and resizes 1,795 cells on the
extracted wires, and the top holds 8,008 hold buffers, 25.03% of revision
1.2's 31,995, ten over the quarter that the recovery set. Flat timing holds
every level to 10 ps, which 13 ps did not give, so the margin stays and the
count is listed as a miss. T0 on a tree of its own (Design review, L-1)
would take most of the stream inputs' buffers and the margin with them.

.. list-table:: Top and block, whole sign-off runs and the targets
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Now
   * - top setup at SS, hold at FF
     - +48.2 ps, +10.9 ps
     - +20.4 ps, +12.6 ps
   * - flat func setup at SS and hold at FF, shift setup at SS
     - +82.2 ps, +10.1 ps, +360.2 ps
     - +45.5 ps, +10.6 ps, +356.1 ps
   * - top hold buffers
     - 5,505
     - 8,008
   * - placed cells without taps, top and block
     - 40,407 and 197,103
     - 43,159 and 201,199
   * - block power at the workload, top's own
     - 269.4 mW, 54.7 mW
     - 270.9 mW, 57.0 mW
   * - static drop at the top, VDD and VSS; bump to cell
     - 1.56% and 1.37%; 1.77% and 1.70%
     - 1.56% and 1.37%; 1.77% and 1.58%

The setup figure of the top is its scan chain out of ``u_lane1`` to
``scan_out[20]`` in functional mode, whose 40% tester budget the new
partition's chain 5 meets with 20.4 ps left. Its worst register-to-register
setup is +97.8 ps (``st_frame_start`` into ``u_slot.frame_ahead[1]``).

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone with ``build``
a link to an empty folder, from 01:27 on 2026-12-24, in 254 minutes. The
clone was of commit 48b0e49. It was brought to 302c02a at minute 22 (the
response check kept out of the sign-off bench's files), to 101a0db at
minute 48 (lane_number_bits) and to 94e8fba at minute 76 (lane_slot_pair
and lane_info_votes). No step had read the changed files before, except
that the partition's whole run of revision 1.3 had started at minute 74
with the bench copy of 101a0db, which lacks only lane_slot_pair and
lane_info_votes, two runs outside the sign-off configuration's twelve.

All eight whole runs are SIGNOFF PASS, and every step passed but
``eco-targets`` and ``map-targets``, the utilization rows of the two ECO
levels in signoff/pending. The record renewed only the rows of
``lane_module_rev13`` and ``d2d_adapter_rev13`` in ``runs/signoff.csv``; the
other six came out unchanged. The machine had at most 35.2 GB in use. Its
one-minute load (``machine.tsv``, 509 samples) was above 15 in 130 samples,
all in the first 103 minutes, up to 32.5, while CI jobs ran niced beside the
plan's two rows, and at most 15 after that. The whole runs took longer than
in release 1.3 (the frozen top 64 against 51 minutes). Minutes count from
the start; the peak memory is that of the step's process tree.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Start (min)
     - Minutes
     - Peak memory (GB)
   * - lane
     - pass
     - 0.0
     - 1.4
     - 0.77
   * - top
     - pass
     - 1.4
     - 4.6
     - 2.50
   * - lane-signoff
     - pass
     - 1.4
     - 24.7
     - 11.32
   * - kit
     - pass
     - 6.0
     - 1.7
     - 0.33
   * - eco-lane
     - pass
     - 7.7
     - 3.2
     - 1.20
   * - eco-top
     - pass
     - 10.9
     - 6.7
     - 5.38
   * - lane-scan
     - pass
     - 17.6
     - 0.1
     - 0.02
   * - top-scan
     - pass
     - 17.7
     - 1.2
     - 1.39
   * - reset
     - pass
     - 18.9
     - 0.1
     - 0.52
   * - eco-checks
     - pass
     - 19.0
     - 0.9
     - 1.40
   * - eco-lane-signoff
     - pass
     - 26.2
     - 27.7
     - 10.67
   * - top-signoff
     - pass
     - 26.2
     - 64.2
     - 17.83
   * - map-lane
     - pass
     - 53.9
     - 1.0
     - 0.94
   * - map-lane-signoff
     - pass
     - 54.9
     - 18.1
     - 11.29
   * - rev13-lane
     - pass
     - 73.0
     - 1.1
     - 0.84
   * - rev13-lane-signoff
     - pass
     - 74.1
     - 29.2
     - 11.36
   * - eco-top-signoff
     - pass
     - 90.3
     - 65.8
     - 21.66
   * - map-top
     - pass
     - 103.3
     - 2.5
     - 4.88
   * - rev13-top
     - pass
     - 105.8
     - 3.6
     - 2.44
   * - map-top-signoff
     - pass
     - 109.4
     - 62.5
     - 18.47
   * - flat
     - pass
     - 156.1
     - 2.9
     - 1.35
   * - eco-flat
     - pass
     - 159.0
     - 2.5
     - 1.29
   * - map-checks
     - pass
     - 161.5
     - 3.5
     - 1.45
   * - map-flat
     - pass
     - 164.9
     - 1.4
     - 1.34
   * - top-drc-seed
     - pass
     - 166.3
     - 36.2
     - 5.61
   * - rev13-top-signoff
     - pass
     - 171.8
     - 66.0
     - 26.17
   * - targets
     - pass
     - 202.5
     - 1.4
     - 0.64
   * - handoff-frozen
     - pass
     - 203.9
     - 8.6
     - 1.43
   * - handoff-lanes
     - pass
     - 212.6
     - 5.2
     - 0.81
   * - eco-targets
     - fail
     - 217.8
     - 0.5
     - 0.64
   * - handoff-eco
     - pass
     - 218.3
     - 10.0
     - 1.46
   * - rev13-checks
     - pass
     - 228.3
     - 5.8
     - 1.31
   * - rev13-flat
     - pass
     - 234.1
     - 2.5
     - 1.32
   * - handoff-rev13-lane
     - pass
     - 236.5
     - 3.3
     - 0.81
   * - map-targets
     - fail
     - 239.8
     - 0.4
     - 0.61
   * - rev13-targets
     - pass
     - 240.2
     - 0.6
     - 0.66
   * - rev13-integration
     - pass
     - 240.8
     - 0.3
     - 1.20
   * - handoff
     - pass
     - 241.1
     - 13.2
     - 1.46

The check lines of ``d2d_adapter_rev13``'s whole run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 51 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 171 s
    PASS  rtl          6 of 6 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  frozen       4 of 4 items passed, 286 s
    PASS  placement    4 of 4 items passed, 521 s
    PASS  bench        24 of 24 items passed, 572 s
    PASS  crossings    8 of 8 items passed, 612 s
    PASS  lvs          7 of 7 items passed, 688 s
    PASS  grid         7 of 7 items passed, 708 s
    PASS  parasitics   3 of 3 items passed, 728 s
    PASS  electrical   13 of 13 items passed, 729 s
    PASS  slack        42 of 42 items passed, 730 s
    PASS  corners      17 of 17 items passed, 731 s
    PASS  macros       7 of 7 items passed, 760 s
    PASS  coverage     3 of 3 items passed, 783 s
    PASS  power        12 of 12 items passed, 870 s
    PASS  gatesim      24 of 24 items passed, 1555 s
    PASS  ir           2 of 2 items passed, 1580 s
    PASS  exceptions   3 of 3 items passed, 2299 s
    PASS  clocks       16 of 16 items passed, 2299 s
    PASS  constrained  19 of 19 items passed, 2300 s
    PASS  sdc          29 of 29 items passed, 2310 s
    PASS  routing      6 of 6 items passed, 2639 s
    PASS  mutants      2 of 2 items passed, 3706 s
    PASS  drc          3 of 3 items passed, 3950 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS d2d_adapter_rev13: 30 passed; not applicable: antenna, rebuilt, faults, record
