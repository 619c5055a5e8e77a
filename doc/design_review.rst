Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown by a failing case, and the plan was
fixed. The Specification and the Interface specification carry the fixes.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The first repair rule sent logical lane l to l plus the number of
       failed lanes at or below l. With lanes 3 and 7 failed, logical lane 6
       lands on failed lane 7 and lane 8 is not driven. 136 of the 153
       failure pairs lose a lane.
     - high
     - Logical lane l goes to the (l + 1)th working physical lane. The
       receive remap is the inverse.
     - model/tests over all 18 single failures and all 153 pairs, and bench
       run repair in both directions
   * - DR-2
     - Each module chose a FIFO read distance of 2 or 3 from its own phase.
       Two modules whose forwarded edges straddle the threshold (462 and
       481 ps) deliver words one cycle apart. A 4-entry FIFO cannot hold a
       fixed latency and also absorb one cycle of wander.
     - high
     - Every module reads a word three cycles after the cycle of its write,
       from 5-entry FIFOs. Receive latency is 7 cycles.
     - bench run phase, with modules on both sides of each threshold and
       with wander, and a receive latency spread of 0
   * - DR-3
     - Receive banks and maps switched at the top's frame wrap, while the
       receive schedule follows the far die's count. With the counts 100
       slots apart, slots 156 to 255 are decoded with the new schedule. The
       register ports of the two dies cannot reach the same 241 ns frame.
     - high
     - Both dies count slots and frames. A switch is armed for a named
       frame and takes effect at that frame of the top's count for transmit
       and of the module's receive count for receive.
     - bench run swaps, with an offset between the far die's count and the
       block's
   * - DR-4
     - Training was one-sided. With the far die starting 1,000 cycles later,
       each side's check window sees traffic in place of the pattern and
       both fail. The far die's transmit map also waited for software.
     - high
     - Training is two-sided, with a DONE flag and the receive map in the
       pattern. The check window opens once the far pattern is steady, and
       each side loads its transmit map from the far side's receive map.
     - bench run training, with the far die starting late and lanes failed
       in both directions
   * - DR-5
     - The kit's SRAM model ORs each write into the old word and starts
       unknown. Schedule A and then schedule C loaded into one bank read as
       A OR C. An unknown address with the enable high corrupts the whole
       array.
     - high
     - The SRAM is simulated with the project's overwriting model of the
       same pins, and the sequencer holds the enable low until reset has
       set the address.
     - bench run swaps, which rewrites a schedule word with fewer ones and
       checks the traffic that it steers
   * - DR-6
     - A lost forwarded edge slips the write pointer by one, and each later
       word is steered by the previous slot's select with nothing reported.
       A stopped clock replays old words with valid set.
     - high
     - The frame mark on the control tracks is checked against the receive
       slot count, and a core-side monitor watches the forwarded clock. On
       a slip or a stop the module holds ``st_rx_valid`` low, becomes
       untrained, sets a sticky bit and counts the event. The residual is
       that a single lost edge is found only at the next frame mark. Up to
       one frame of words (256 slots, 241 ns) can be delivered misplaced
       before it is detected.
     - bench run clock_faults, with a dropped edge and with a stopped clock
   * - DR-7
     - The valid bit had one track that training neither checked nor
       repaired. A track stuck at 1 delivers idle slots as valid words.
     - high
     - Two control tracks per direction carry valid and the frame mark.
       Training checks both and selects a good one.
     - bench run control_tracks, each track stuck at 0 and at 1 in each
       direction
   * - DR-8
     - The top's IR share of 1.7% did not hold. Bumps alternating on a
       50 um pitch leave each rail one bump per 5,000 um2, and at 1 to
       2 W/mm2 the top's drop scales to about 1.9 to 2.1%.
     - medium
     - Bumps on a 40 um checkerboard, one per 3,200 um2 per rail. The limit
       is split 0.5% to the partition and 2.0% to the top.
     - runs/top_ir_first_floorplan.rst, the first top floorplan with the
       real bump positions as sources, before the partitions are hardened
   * - DR-9
     - Two stacked SRAMs (84 um) were placed in the middle third (53.3 um)
       of the 160 um partition, and the north and south regions overlapped
       the macros.
     - medium
     - The SRAM columns span y = 38 to 122 um, with 38 um bands to the
       north and south.
     - scripts/check_floorplan.py, which fails on a moved macro
   * - DR-10
     - Partitions at x = 10 + 92m um put five of the eight copies off the
       M5 track grid, and snapping them widens the channels past 12 um.
     - medium
     - Outline, origins and pitch are multiples of 1.728 um in x and
       2.16 um in y, with channels of 10.368 um.
     - scripts/check_floorplan.py, every origin on the grid and every
       channel at most 12 um
   * - DR-11
     - The withdrawn-cell list named ``BUFx2`` but the lowest-drive buffers
       are ``HB1xp67`` to ``HB4xp67``. A hold fix built from HB cells would
       survive the ECO.
     - medium
     - The update withdraws ``INVxp33``, ``HB1xp67`` to ``HB4xp67`` and
       ``BUFx2`` in R, L and SL, and all four-input AOI and OAI cells.
     - the ECO's withdrawn-cell check, seen to fail once on a netlist that
       holds a withdrawn cell
   * - DR-12
     - The top's plain contents (stream and mesh registers, port buffers
       and mesh repeaters) reach the planned 18,000 cells before any
       control logic. A 370 um mesh segment (65 fF) is more than a flop
       may drive.
     - low
     - The top's estimate is noted as likely 20,000 to 22,000 as placed,
       to be corrected from the first placement. Mesh repeaters stand in
       channel 4.
     - cell count of the top's first synthesis and placement, recorded in
       runs/ and entered in the Specification

A second reading of the plan and the Interface specification found six
more cases.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 44 34 16

   * - Id
     - Failing case
     - Outcome
     - Covered by
   * - R2-1
     - No port showed the block's transmit slot to the fabric, so a word
       could be steered by the select word of another slot.
     - Fixed. The ``st_frame_start`` input realigns the slot count and sets
       ``SLOT_STATUS.REALIGNED``.
     - bench run registers
   * - R2-2
     - A die could leave the pattern before the far die had received its
       DONE flag and map, which take three lane words to send.
     - Fixed. DONE and the map are sent for two whole frames before a side
       leaves the pattern.
     - bench run training
   * - R2-3
     - With the dies' frames offset, a receiver that had left training could
       not tell the far die's pattern from traffic.
     - Fixed. A LAST flag marks the last pattern frame, and the receiver
       delivers from the receive slot 0 after it.
     - bench run training
   * - R2-4
     - A schedule switch armed before training had loaded the receive count
       was missed by the receive side.
     - Fixed. The modulo firing rule applies it at the first receive slot 0
       after the receive frame count is loaded.
     - bench run training
   * - R2-5
     - Retraining to repair a lane can move the receive read point by one
       cycle where the forwarded edge is near-coincident with a core edge,
       which changes that module's latency.
     - Fixed. The first training stores the receive offset, and a later
       training restores the held read point when it lies one cycle from
       the new one and gives the stored offset, else takes the new point
       and sets ``EVENTS.MOVED`` if the offset changed.
     - bench run retrain_edge
   * - R2-6
     - A forwarded clock that loses five edges delivers stale words with
       correctly placed frame marks, which the frame-mark check cannot see.
     - Fixed. The forwarded-clock monitor requires the write pointer to
       come round within every 7 cycles.
     - bench run clock_faults

The first sign-off of the whole block and its kit update found three more
cases, each fixed in the flow or the sign-off configuration.

.. list-table:: Sign-off review
   :header-rows: 1
   :widths: 6 40 34 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - S-1
     - Sign-off adds a configuration's ``macro_mw`` to the power of the
       macro's view. With 3 mW set, each SRAM was drawn at its view's
       2.979 mW plus 3 mW, the partition at 36.95 mW and the block at
       355 mW, and the top's drop read 2.15% on VDD against 2.0%.
     - ``macro_mw`` is 0.021 mW in both partition configurations, so each
       SRAM is drawn at the specified 3 mW. The partition then takes
       25.03 mW, and the frozen top's drop is 1.46% on VDD.
     - ``sram_power`` in ``make targets``, which fails on the 3 mW setting;
       runs/sram_power.rst and the whole runs of Release 1.1
   * - S-2
     - The kit update ECO replaced each withdrawn hold buffer by a pair of
       matching delay (``HB4xp67`` by ``INVxp67`` and ``INVx13``) and each
       four-input cell by a pair. It added 706 um2 of cells, and the
       partition's utilization rose to 54.3% against 45 to 49%.
     - The ECO takes the hold buffers out and repairs hold again with the
       kept cells, buffering only the ends that miss the margin, and maps a
       four-input cell to one kept cell with a tied input where that is
       smaller than a pair. Utilization is 50.4%, over the range by the
       floor that the tied cells, the slower kept buffers and the port
       buffers set.
     - ``make eco-targets``; runs/eco_lane_module.rst
   * - S-3
     - The top's hold at FF was +6.7 ps frozen and +3.6 ps after the ECO,
       under the flow's 10 ps margin, at ``scan_in[19]`` into chain 4 of
       ``u_lane1``: repair on the global routes left 10.4 ps there, the
       routed extraction read 8.4 ps and sign-off 6.7 ps. The clock report
       timed the final layout on placement estimates and put the top's
       registers 28 to 34 ps ahead of the partitions'.
     - After the detailed route, and at the end of the top's ECO, the top is
       timed on its extraction at FF in each mode and only the ends under
       12 ps are mended, with the touched nets routed again. The clock
       report reads the extraction, which puts the top's registers 10 to
       16 ps after the partitions' at SS.
     - the whole runs of both top configurations and flat timing in
       Release 1.1; runs/top_clock_skew.rst

Release 1.2 changes one behaviour of the released partition: a transmit map
switch wins over training's reloads of the transmit map. Before the ECO the
change was read against the Interface specification (Armed switches,
Training) by a reader who had not written it. Five cases were worked through
the patched RTL cycle by cycle and run in the simulator on one module whose
transmit lanes were looped back to its receive lanes through a variable
delay, which placed training's reload in any cycle around the commitment:
the switch armed for the first frame of traffic with the reload in the
cycle of that frame's slot 2 (the one reload that harms revision 1.1), armed
one frame earlier and one frame later, cancelled in the reload cycle and in
the three cycles from the commitment, ``TRAIN_START`` while armed and in the
cycle of a commitment, and a repair under traffic with both dies switching
on the same frame. The patched RTL agreed with the specification in every
case. The faults were in the specification's text and in the reference
model.

.. list-table:: Review of the transmit map switch change
   :header-rows: 1
   :widths: 6 40 34 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - M-1
     - The Hazards row for a transmit map switch that fires while training
       runs still said that the next reload overwrites it. A switch for the
       last pattern frame, committed at the top's slot 255 of the frame
       before, keeps its map in revision 1.2.
     - The row says that the switch holds until the next ``TRAIN_START``,
       and points to the erratum of revision 1.1.
     - bench run map_earlier
   * - M-2
     - "From the cycle in which it is committed, no reload changes the
       active map" contradicted the next sentence: a reload in the
       commitment's cycle makes ``TX_MAP`` read training's map for two
       cycles, until the copy.
     - The specification says "no reload after the cycle of its
       commitment", and that the copy overwrites a reload in that cycle.
     - bench run map_first
   * - M-3
     - A cancel, a reload and the commitment in one cycle: the cancel
       bullet said that the reload loads the map, and the RTL completes the
       switch, as the general rule for a cancel in the commitment's cycle
       says.
     - The bullet covers a cancel in a reload's cycle before the commitment.
     - bench run map_cancel for a cancel before the commitment; the cancel
       in the commitment's cycle only in the review's looped-back runs
   * - M-4
     - The erratum of revision 1.1 named the cycle of slot 0 of the first
       traffic frame as the harmful one. A reload there, or in the
       commitment's cycle or the one after it, is overwritten by the copy
       and harmless. Only a reload in the cycle of the top's slot 2 of that
       frame, the last before ``TX_TRAFFIC`` is set, leaves the new map on
       one word.
     - The erratum names the top's slot 2, and says that an earlier switch
       is overwritten by the first reload after its copy.
     - bench run map_first, which fails on revision 1.1
   * - M-5
     - The commitment of a transmit switch was given only as "the schedule
       read for the slot-0 word", one cycle later than the RTL commits it.
       A reader expects a cancel or a ``TRAIN_START`` in the cycle before
       that read to act before the commitment, and the RTL takes both as
       after it.
     - The specification gives the commitment as the cycle of the top's
       slot 255 of the frame before F, with the copy two cycles later.
     - the review's looped-back runs only; no bench run acts in the
       commitment's cycle (Verification plan)
   * - M-6
     - Leaving the pattern asked for "the transmit map has been loaded",
       which is undefined when a committed switch holds off every reload. A
       switch committed before the far side's DONE is first seen leaves the
       pattern on the far DONE alone and sends on the switch's map.
     - The condition is the far side's DONE, and the text says that the
       group showing it loads the map unless a committed switch holds off
       the reloads.
     - bench run map_earlier
   * - M-7
     - "Whatever F is" does not hold for a switch committed before training
       starts, and the Far map step's "since training started" took in the
       restart cycle, which the ``TRAIN_START`` bullet excludes.
     - Both say "after the cycle in which training starts".
     - bench run map_retrain
   * - M-8
     - ``ID`` reads the same in revisions 1.1 and 1.2, so software cannot
       tell them apart from the registers and must keep the workaround of
       revision 1.1 on every part. "Nothing else differs" overlooked the
       longer scan chain.
     - Open in revision 1.2's RTL: the ECO changes no other register.
       Revisions and errata says that ``ID`` is unchanged, and that chain 3
       of each module is one register longer, so that scan patterns are
       written again for it. Closed in revision 1.3, whose ``ID`` reads
       0x4D44_0103.
     - the partition's scan shift run of the ECO, all chains; revision
       1.3's bench copy, which expects its ``ID`` (``make rev13-bench``)
   * - M-9
     - The specification gave no rule for a transmit map switch armed
       before traffic without the far die's receive switch. A switch
       committed before the far side's DONE keeps its map, and if that map
       differs from the far die's receive map, the far die delivers
       misplaced words.
     - Software arms the far die's receive map switch for the same frame,
       before traffic as under traffic.
     - bench run map_repair
   * - M-10
     - The reference model loads the transmit map once, at the far side's
       first DONE. It overwrites a switch committed before that point, which
       revision 1.2 keeps, and keeps one committed after it, which revision
       1.1 overwrites.
     - The model follows revision 1.2: a transmit map switch committed
       since training started holds off the far map, and a new training
       loads it again. It still loads the map once, at the far side's first
       DONE, where the RTL loads it from every group until traffic.
     - model test test_transmit_map_switch_in_the_pattern_holds, which
       fails on the model before the change (TX_MAP 0x3FF for 0x122)

The layout plan of revision 1.3 (Revision 1.3 layout plan) was read against
the constraints of both levels and the mean arrival that their port delays
take, by a reader who had not written it. Six cases were worked through it
on the revision 1.3 layouts as built. The partition has its stream input
bank (``tx_data_t1`` and ``frame``, 272 registers) on a tree of its own,
set 20 ps ahead of the other ``core_clk`` registers at SS, and its FIFO
entries' clock gates are not cloned. The top repairs hold only on ends under
the margin and has no stream bank yet. Each level was timed as sign-off's
timing run times it, one mode and corner at a time, on sign-off's SPEF and
with the partitions by their revision 1.3 views at the top. The figures
below come from ``make rev13-review``, given the top's sign-off timing
output as ``REV13_REVIEW_TOP_SIGNOFF``. Its worst slacks agree to 0.1 ps
with the tables of sign-off's own timing runs of both levels. Where a case
needs the top's stream bank, the figure is the measured slack or arrival
moved by the plan's advance, and is marked as an estimate.

.. list-table:: Review of the layout plan of revision 1.3
   :header-rows: 1
   :widths: 6 40 34 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - L-1
     - T0 (2,056 registers) advanced 30 ps breaks the alignment of the
       Specification (Clock tree targets), which holds the top's registers
       within 30 ps of the partition registers' mean. The plan balances the other top registers
       to the partitions and leaves T0 out of that balance. T0 now spreads
       from 176.1 to 200.2 ps at FF and from 296.7 to 324.8 ps at SS. Moved
       30 ps at FF, its earliest register is 43.3 ps ahead of the other
       registers' mean and 873 registers lie beyond 30 ps. At the plan's
       ratio of the mean arrivals (1.65 on this layout) the advance is
       49.4 ps at SS, and all 2,056 lie beyond 30 ps, up to 60.4 ps. Against
       sign-off's own bound of 5% of the period from the mean of all
       registers (47.15 ps), T0 reaches 34.5 ps at FF and 46.4 ps at SS,
       0.75 ps inside it. Estimate from today's arrivals.
     - T0 is advanced by the partition bank's own advance (22.6 ps at FF,
       24.5 ps at SS), so that T0 to T1 stays clocked at one time as Clock
       tree targets asks for every boundary path. Clock tree targets gives
       T0 its own row, within 30 ps of the partition banks' mean, with that
       reason, and ``flow/d2d_adapter/clocks.tcl`` reports T0's earliest and
       latest register against it, since its report now compares only the
       top registers' mean. T0 then lies within 29.2 ps of the mean at FF and 28.7 ps at
       SS. The hold need at T0 falls by 0.76 ps a ps of advance at FF (1.05
       less the mean's 0.29), 17.2 ps in place of 22.8, and the stream
       inputs' buffer estimate is made again from it.
     - sign-off's clocks check of the top at SS, TT and FF (``signoff run
       signoff/d2d_adapter_rev13.toml --only clocks``) for its 47.15 ps,
       the top's clock report for T0's row, and before layout ``make
       rev13-review`` (``t0_advance.txt``)
   * - L-2
     - The plan does not say at which corner the 30 ps is set, takes the
       hold gain at FF and prices setup at SS with a ratio of 1.63. The
       top's tree is built and balanced at SS. The partition's bank, a
       shorter tree behind a regular-Vt delay buffer, was set to 20 ps at
       SS and came out 24.5 ps ahead at SS, 23.1 ps at TT and 22.6 ps at FF,
       a ratio of 1.08. An advance set to 30 ps at SS would give about
       28 ps at FF, and one set to 30 ps at FF about 32 ps at SS, not 49.
     - The plan gives the advance at SS, where the trim sets it, and takes
       the hold gain from the advance measured at FF and the setup cost from
       the advance at SS. The trim prints the advance at both corners.
     - ``make rev13-review`` (``bank_spread.txt``, each corner's advance) and
       sign-off's timing run at FF and SS
   * - L-3
     - "The partition's view then asks about 15 ps less hold at
       ``st_tx_data``" and "about 29" ps at FF from T0 to the partitions do
       not hold. The partition's bank is 22.6 ps ahead at FF, but the same
       change took about two of the three hold buffers off each
       ``st_tx_data`` port (793 to 251), and the port buffer went from
       ``BUFx3`` to ``BUFx4``. The view's path from the pin lost that delay,
       which raises the hold it asks about as much as the bank lowers it.
       The worst path from T0 into a partition's ``st_tx_data`` has 33.8 ps
       of hold at FF (mean 49.4 ps over 2,056 ends), against 42.7 ps in
       revision 1.2. A 30 ps advance of T0 at FF takes 28.5 ps off, which
       leaves 5.3 ps, with 76 ends under the 10 ps margin and 186 under the
       12 ps of the repair on routed wires. Estimate for the advance.
     - At the advance of L-1 the worst end keeps about 12.3 ps and the plan
       gives that figure. The top's repair on routed wires mends the ends
       from T0 into the partitions' ``st_tx_data`` and ``ctl_frame`` that
       fall under its margin. A partition change that removes hold buffers
       behind a port is read at the top through the new view before its
       gain is counted.
     - sign-off's slack check of the top, hold at FF in both modes, on the
       layout with T0's bank, and ``make rev13-review`` (T0 to the
       partitions)
   * - L-4
     - "Setup at SS, ``u_stream2.tx_valid_out`` from ``u_core_reset``: about
       220" ps after the advance. The worst such path, from
       ``u_core_reset.module_rst_n[0]`` into ``u_stream0.tx_valid_out``,
       already has 223.2 ps today with no hold buffer on it. A path from a
       register takes the whole advance at its capture and none of the
       mean's move, so an advance of 30 to 49.4 ps at SS leaves 193 to
       174 ps.
     - The table gives about 199 ps at the advance of L-1 (24.5 ps at SS).
     - sign-off's slack check of the top, setup at SS, and ``make
       rev13-review`` (into T0, any start)
   * - L-5
     - The stitch change counts "two links a module at the bank's edge, 16
       in all, for about 32 buffers". Only a link out of T0 loses the
       advance, since a link into it is captured that much earlier and gains
       it. Today 769 links leave T0 for another register's scan input, with
       12.4 ps of hold at worst in shift at FF (mean 23.2 ps), and 767 of
       them would fall under the margin with a 30 ps advance. With one
       stretch a module, 8 links leave T0, each needing 15 to 26 ps (one or
       two ``BUFx4``). Three chains now end on T0 at ``scan_out``, with
       83.3 ps.
     - The plan counts 8 links and 8 to 16 buffers, and the stitch change
       goes in with T0's tree, never after it.
     - sign-off's slack check of the top, hold in shift at FF, and ``make
       rev13-review`` (T0 to other registers' SI)
   * - L-6
     - "A capture clock moved earlier by d at FF lowers the need by 1.05 d"
       holds at the top, where the plan counts the mean's move apart, but
       not for the partition's bank. ``at_mean_arrival`` takes the register
       nearest the mean of every ``core_clk`` register, the bank's included,
       so the port launch moves d x 272 / 2,976 earlier too. The bank's
       22.6 ps at FF put the mean at 89.9 ps against 92.0 ps for the other
       registers. The reference is now ``u_tx_remap.phy_data[138]`` at FF,
       ``u_rx_remap.lanes[226]`` at SS and ``u_tx_sequencer.select[229]``
       at TT, one per corner, not ``u_phase_fifo.read_ctl[2]`` at 90.4 ps.
       The plan's 17.6 ps need is 18.9 ps for a 15 ps bank.
     - The partition's need falls by 0.96 d for its bank. The plan names
       the reference as the register nearest the mean at each corner, bank
       included, and gives no register by name.
     - ``make rev13-review`` (``bank_spread.txt``, which fails when the bank
       strays 30 ps from the mean) and sign-off's slack check of the
       partition, hold at FF
   * - L-7
     - The cloned entry gates would break sign-off's clock slew limit. Each
       clone is an ``ICGx4_ASAP7_75t_SL`` driving about 58 words directly,
       the plan's 35 fF. The updated TT Liberty gives it 61.9 ps of rising
       transition there with a 20 ps input slew, before the wire, against
       the 60 ps that sign-off allows at a clock pin at TT.
     - Eight clones an entry, about 36 words and 22 fF each (about 40 ps at
       TT, 4.6 um2 more than five), or five ``ICGx8DC_ASAP7_75t_SL``
       (31.9 ps at 35 fF, 9.9 um2 more), which the partition's area bound
       must carry. The delay and the hold need of the receive group are
       then taken from that cell and load, and the slew is read at TT after
       the tree.
     - sign-off's clocks check of the partition (clock-pin slew at TT)
   * - L-8
     - "The entries are then clocked about 24 ps earlier (47 ps with the
       derate)" is wrong. The 5% derate makes 24 ps 25.2 ps, which is the
       fall of the need in the plan's own table (91.5 to 66.3 ps).
     - The text says 25.2 ps with the derate.
     - the plan's receive row against Area, power and hold buffers of
       revision 1.2 (need column)

Every other case held, with the numbers below in ps. Hold is at FF and
setup at SS, in functional mode unless the row says shift.

.. list-table:: Cases that held
   :header-rows: 1
   :widths: 34 16 16 34

   * - Case
     - Hold, worst / mean
     - Setup, worst
     - Note
   * - partition, ``st_tx_data`` and ``ctl_frame`` into the bank (272 ends)
     - 20.9 / 23.8
     - 309.6
     - the same hold in shift, with 251 hold buffers, one a port
   * - partition, bank to ``tx_lanes_t2`` (256 ends)
     - 46.0 / 96.3
     - 342.3
     - the plan expected 20.4 ps of hold
   * - partition, bank to other registers (``frame`` to
       ``u_training.info_frame``)
     - 20.1
     - 329.1
     -
   * - partition, shift, scan links out of the bank (39 links)
     - 17.2 / 26.4
     - over 9,700
     - 17 under 25 ps, and 3 links to ``scan_out`` at 32.7 ps
   * - partition, bank's distance from the ``core_clk`` mean
     -
     -
     - 23.9 at SS, 23.2 at TT, 23.1 at FF, within sign-off's 47.15 and the
       specification's 30
   * - partition, ``phy_rx`` into the FIFO entries (1,460 ends)
     - 16.0 / 22.9
     - 350.5
     - entries not cloned, with 1,566 hold buffers against the plan's
       1,158
   * - partition, FIFO entries to ``core_clk`` (292 ends)
     - not checked (false path)
     - 600.0
     - against the 943 ps bound that ignores clock latency
   * - top, stream inputs into T0 (2,056 ends)
     - 10.9 / 19.7
     - 330.8
     - no advance yet, with 5,063 hold buffers
   * - top, mesh inputs to the first stage, east / west (512 ends each)
     - 30.5 / 16.4
     - 179.6 / 182.6
     - the mean 8.6 ps earlier leaves 21.9 and 7.8 ps, and the repair
       mends the 2 ends that fall under 10 ps
   * - top, mesh first to second stage, east / west
     - 134.2 / 144.0
     - 255.6 / 271.8
     - no clock change reaches them
   * - top, mesh second stage to outputs, east / west
     - 82.9 / 79.7
     - 90.3 / 76.8
     - the advance gains hold and costs setup, 8.6 to 14.2 ps at SS
   * - top, T0's distance from the ``core_clk`` mean today
     -
     -
     - 13.1 at FF, 13.0 at TT, 16.8 at SS

The at_mean_arrival reference is what the plan assumes in kind. The port
delays of the partition count from the register nearest the mean at each
corner, and the minimum delay from that register's early arrival (83.2 ps
at FF against its 89.9 ps midway), which the record of revision 1.2 puts in
its derate column. The top's virtual clocks take the mean itself, T0
included, as the plan's 8.7 ps (8.6 ps with the 7,146 registers of
revision 1.3) assumes. Not checked: flat timing of the top, the top's
stream bank and stitch change as laid out, TT slack, and the plan's SRAM,
area and power figures. The flow's repair times both corners at once,
where ``at_mean_arrival`` picks one register for both, and its reference
was not compared with sign-off's at FF.
