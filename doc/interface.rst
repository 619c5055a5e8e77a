Interface specification
=======================

Montbretia-D2D joins the compute die's fabric to a clock-forwarded PHY through
eight lane modules. Each module carries one 256-bit stream word per core cycle
in each direction over 16 data lanes and 2 spare lanes of 16 bits, so the
block moves 271 Gb/s per module and direction at 1.06 GHz. This page gives
everything that can be seen at the ports and registers of the top
(``d2d_adapter``) and of the partition (``lane_module``). The testbench and
the reference model are written from it.

Conventions
-----------

A cycle is one period of ``core_clk``. Cycle numbers count rising edges, and
a signal "in cycle c" is the value that the edge ending cycle c samples.
Module numbers m run from 0 to 7 and physical lanes p from 0 to 17, west to
east. Physical lane p is bits 16p+15 to 16p of ``phy_tx_data<m>`` and
``phy_rx_data<m>``. Control track t (0 or 1) is bits 2t+1 (frame mark) and
2t (valid) of ``phy_tx_ctl<m>`` and ``phy_rx_ctl<m>``. Logical lanes l run
from 0 to 15. Register addresses are word addresses of 32-bit registers.

Ports of the top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, asserted asynchronously, released through a
       synchroniser
   * - ``fwd_clk<m>``
     - in
     - 1
     -
     - forwarded receive clock of module m, mesochronous to ``core_clk``
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - 50
     - ``reg_clk``
     - register request, write enable, word address, write data
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - 33
     - ``reg_clk``
     - register acknowledge and read data
   * - ``st_frame_start``
     - in
     - 1
     - ``core_clk``
     - frame strobe from the fabric, high with the stream word of slot 0
   * - ``st_tx_valid<m>``, ``st_tx_data<m>[255:0]``
     - in
     - 257
     - ``core_clk``
     - transmit stream word of module m
   * - ``st_rx_valid<m>``, ``st_rx_data<m>[255:0]``
     - out
     - 257
     - ``core_clk``
     - receive stream word of module m
   * - ``phy_tx_ctl<m>[3:0]``, ``phy_tx_data<m>[287:0]``
     - out
     - 292
     - ``core_clk``
     - transmit control tracks and lanes toward the PHY
   * - ``phy_rx_ctl<m>[3:0]``, ``phy_rx_data<m>[287:0]``
     - in
     - 292
     - ``fwd_clk<m>``
     - receive control tracks and lanes from the PHY
   * - ``mesh_e_in[511:0]``, ``mesh_e_out[511:0]``
     - in, out
     - 1024
     - ``core_clk``
     - eastbound mesh link, entering west and leaving east two cycles later
   * - ``mesh_w_in[511:0]``, ``mesh_w_out[511:0]``
     - in, out
     - 1024
     - ``core_clk``
     - westbound mesh link, entering east and leaving west two cycles later
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in[56:0]``, ``scan_out[56:0]``
     - in, out
     - 114
     - per chain
     - scan chains: 0 to 7 the top's ``core_clk`` chains, 8 its ``reg_clk``
       chain, 9 + 6m + k chain k of module m (k = 0 to 3 ``core_clk``,
       4 and 5 ``fwd_clk<m>``)

All inputs are sampled on the rising edge of their clock and all outputs
change only after it. ``scan_en`` must be 0 and ``scan_in`` is ignored in
functional operation, where ``scan_out`` has no defined value. The mesh link
registers have no reset and pass the link through a core reset. The values
of the other outputs in reset are given under Resets.

Slots, frames and the frame strobe
----------------------------------

Time is counted in slots of one cycle and frames of 256 slots. The top keeps
an 8-bit slot count and a 16-bit frame count. The slot of a transmit word is
the slot count in the cycle in which the word is at ``st_tx_data<m>``. The
slot count increments every cycle. At slot 255 it wraps to 0 and the frame
count increments, also wrapping.

The fabric drives ``st_frame_start`` high for one cycle with the stream word
that it compiled for slot 0. In a cycle in which ``st_frame_start`` is high
and the slot count is not 0, the count is realigned: that cycle becomes slot
0, the frame count increments, and the sticky bit ``REALIGNED`` of
``SLOT_STATUS`` is set. When the strobe agrees with the count nothing
changes. The fabric should assert the strobe once before any module is
trained and may keep asserting it every frame. A realignment while modules
are trained moves their transmit frame marks, and the far die then reports a
slip. The words of the first three slots after a realignment are placed under
the schedule words of the old count, since the schedule is read two cycles
ahead.

After ``core_rst_n`` is released the count starts at slot 0 of frame 0 in
the first cycle in which the core domain is out of reset.

Transmit path
-------------

A word presented at ``st_tx_data<m>`` with ``st_tx_valid<m>`` high in cycle c
while the transmit side of module m is in traffic appears on
``phy_tx_data<m>`` in cycle c + 4, with valid and the frame mark on both
control tracks. A word with ``st_tx_valid<m>`` low is sent the same way with
valid at 0. Transmit latency is 4 cycles on every lane, before and after a
repair.

Crossbar
~~~~~~~~

The word is cut into 256/S segments of S bits, where S is the parameter
``SEG_WIDTH`` (16 or 32) of the partition, which the top leaves at 16.
Segment k is ``st_tx_data[S*k+S-1:S*k]``. The transmit schedule holds one
64-bit slot word per slot.

.. list-table::
   :header-rows: 1

   * - S
     - Field of the transmit slot word
     - Meaning
   * - 16
     - bits 4l+3 to 4l, for logical lane l
     - logical lane l carries segment k, the field's value
   * - 32
     - bits 3j+2 to 3j, for lane pair j = 0 to 7 (bits 63 to 24 unused)
     - logical lanes 2j (low half) and 2j + 1 (high half) carry segment k

Several lanes may carry the same segment, and a segment may be carried by
none.

Repair remap
~~~~~~~~~~~~

The transmit repair map names up to two failed physical lanes f1 < f2. A
field value of 31 means no failed lane. Logical lane l goes to the (l + 1)th
working physical lane counted from lane 0:

.. list-table::
   :header-rows: 1

   * - Failed lanes
     - Physical lane of logical lane l
   * - none
     - l
   * - f1
     - l for l < f1, l + 1 from f1 up
   * - f1 < f2
     - l for l < f1, l + 1 for f1 <= l <= f2 - 2, l + 2 for l >= f2 - 1

Physical lanes that carry no logical lane (failed lanes and unused spares)
are driven with 0. Both control tracks carry the same two bits: valid, and
the frame mark, which is 1 in slot 0 of every frame.

While the transmit side of module m is not in traffic, ``phy_tx_data<m>``
and ``phy_tx_ctl<m>`` carry the training pattern while ``TRAINING`` is set
and 0 otherwise (after reset, after a failed training, and after a slip
found before the transmit side reached traffic). Stream words presented at
``st_tx_data<m>`` are then dropped. Each dropped word with
``st_tx_valid<m>`` high increments the module's ``DROP_COUNT``.

Receive path
------------

Each physical lane and control track has a 5-entry phase FIFO written on
every rising edge of ``fwd_clk<m>``. The receive side reads the FIFO at a
read point that training sets, so that the word captured by a forwarded
edge in cycle n is held in the FIFO read register in cycle n + 3. A forwarded edge
falls in cycle n if it comes after core edge n and no later than core edge
n + 1. Word data and control bits must meet 330 ps of input delay against
the forwarded edge that captures them, at the pin.

The word captured by a forwarded edge in cycle n is presented at
``st_rx_data<m>`` in cycle n + 6, with ``st_rx_valid<m>`` set from the valid
bit of the selected control track. The PHY presents that word on
``phy_rx_data<m>`` for the forwarded period before the edge, which starts in
cycle n − 1, so receive latency counted from PHY port to stream port is 7
cycles. The forwarded clock may wander after training by up to one cycle
either way. The read point is not moved, words are neither lost nor
repeated, and receive latency is then 6 to 8 cycles. Latency is the same
on every lane and every module, and does not change with a repair.

Where a forwarded edge falls within the synchroniser's uncertainty of a core
edge, training can assign it to either of the two cycles that meet at that
edge. The word is then read about 2 or about 3 cycles after its write, both
of which leave a cycle of margin to the next write of the same entry, and
the latency is 6, 7 or 8 cycles by the count above (8 when an edge just
before a core edge is assigned to the later cycle). With one cycle of wander
added, the receive latency stays within 9 cycles. Later trainings keep the
choice of the first, as described below, so a repair by retraining does not
change the latency.

The module holds a receive offset, which is the receive slot count of the
word in the FIFO read register (the count that ``RX_COUNT`` shows) less the
top's slot count, modulo 256, in the same cycle. It sets the cycle in which
the word of each far slot is delivered. The first training after
``core_rst_n``, or after a write to ``RX_OFFSET``, stores it together with
its read point at the end of Seek, so a training that then fails in Check
has stored it too. ``TRAIN_START`` leaves the stored offset in place. Each
later training measures the read point again, and at the end of Seek it
chooses as follows.

.. list-table::
   :header-rows: 1

   * - New measurement
     - Outcome
   * - the new read point lies one cycle from the held one, and the held one
       gives the stored offset
     - the held read point is restored and Seek runs again from it. The
       offset and the latency are unchanged
   * - the new read point gives the stored offset
     - the new read point is taken. The offset and the latency are
       unchanged
   * - anything else
     - the new read point is taken, its offset is stored, ``RX_OFFSET``
       shows it and ``EVENTS.MOVED`` is set

A restored read point reads each word 1 to 4 cycles after its write, within
the synchroniser's uncertainty, and leaves the module in traffic on the same
terms as a new one. Where a forwarded edge falls within the uncertainty of a
core edge, its cycle n is the one that the storing training assigned, so the
latency count above is also unchanged. The allowance of one cycle of wander
counts from the phase at which the offset was stored. A held read point two
or more cycles from the new one is never restored. A phase change of more
than one cycle, a restarted far die or a realigned slot count therefore sets
``EVENTS.MOVED`` whenever it changes the offset, and the module's latency or
its slot relation to the far die has then changed by the difference of the
offsets. Software that resets the far die, or sees ``SLOT_STATUS.REALIGNED``
on either die, writes ``RX_OFFSET`` of the affected modules on both dies
before it starts training again, because a count change of exactly one slot
that meets a near-coincident edge can otherwise be taken for a kept phase.

The receive remap is the inverse of the transmit remap under the receive
map, and takes valid and the frame mark from the control track that training
selected. The receive crossbar then builds the stream word from the logical
lanes:

.. list-table::
   :header-rows: 1

   * - S
     - Field of the receive slot word
     - Meaning
   * - 16
     - bits 4k+3 to 4k, for segment k
     - segment k of ``st_rx_data`` is logical lane l, the field's value
   * - 32
     - bits 3k+2 to 3k, for segment k = 0 to 7
     - segment k is lane pair j, the field's value

The receive slot word is the one of the word's own slot in the far die's
transmit count, which the module follows in its receive slot count. A word
sent under transmit field l = k is therefore received under a receive
schedule whose field k is l.

``st_rx_valid<m>`` is 0 while module m's receive side is not in traffic, and
``st_rx_data<m>`` is then 0. In traffic, ``st_rx_data<m>`` carries the
received word also when its valid bit is 0.

Schedules
---------

Each module holds two banks of 256 slot words per direction. In each
direction one bank is active and the other is the shadow, which software
writes through the register port. After ``core_rst_n`` bank 0 is active in
both directions. SRAM contents survive a reset and are unknown at power-up,
so software must load both banks of a direction before traffic.

A schedule word is written in two 32-bit halves. Each half-write reads the
addressed shadow word, replaces its own half, and writes it back, so the
halves may be written in either order, at different times or to different
slots, and each changes only its own 32 bits. A read returns one half of a
shadow word.

Armed switches
--------------

A bank swap or a repair-map change is armed by writing ``ARM`` with a target
frame F and one or more of its four enable bits. A transmit switch takes
effect at slot 0 of frame F of the top's slot count, for the word presented
at the stream port in that cycle and every later word. A receive switch
takes effect at slot 0 of frame F of the module's receive slot count, for
the received word of that slot and every later word. A bank swap exchanges
active and shadow, and a map switch copies the shadow map into the active
map. A receive map switch also takes the selected control track from bit 10
of ``RX_MAP_SHADOW``. Each enable bit reads 1 until its switch is committed,
which is at the schedule read for the slot-0 word, up to three cycles before
that word reaches the stage that uses the switch. The transmit map bit reads
1 for two more cycles, until the shadow map is copied, because the transmit
map is used two stages after the schedule.

A switch fires at the first slot 0 committed after the ``ARM`` write whose
frame G satisfies (G − F) mod 65536 < 32768, so a switch armed for a frame
that has already passed fires at the next slot 0 and sets ``EVENTS.LATE``.
``LATE`` is also set when the write is accepted in or after the cycle in
which slot 0 of frame F itself is committed, since the switch then fires at
the slot 0 after it. A receive switch that is armed while the receive side
is not in traffic fires in the same way at the first receive slot 0 after
training has loaded the receive frame count, which is at least one frame
before the first word is delivered. It replaces the map that the Map step
set, and the information word sent from the next transmit slot 0 carries
the new map.

Writes to ``ARM`` while any of its enable bits is 1 are refused and set
``EVENTS.REFUSED``, except a write of 0 to all four enable bits, which
cancels the armed switches and leaves the target frame unchanged. A cancel
in the cycle in which a switch is committed, or while the transmit map bit
still reads 1 after its commitment, comes too late for that switch, which
completes. A write with no enable bit set while none is armed only stores
the target frame. Schedule writes to a direction whose bank swap is armed
are refused the same way, so that no write can meet a swap. A refused
write changes nothing else and is acknowledged normally. Schedule reads are
never refused, and a read that meets a swap returns the word of the bank
that was the shadow in the cycle of the read.

To change a repair map under traffic, software writes the new map to the
transmit shadow map of one die and the receive shadow map of the far die, and
arms both for the same frame number. Because the module's receive count
follows the far die's transmit count, the two maps switch on the same word
and no word is lost or misplaced.

Transmit map switches and training
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Training loads the active transmit map from the information words that show
the far side's DONE (Training, Far map), until ``TX_TRAFFIC`` is set. Such a
load is a reload of the map. It takes place in the cycle after slot 9 of a
16-slot receive group, so its cycle against the top's slot count depends on
the link's latency. This section gives the behaviour of revision 1.2.
Revision 1.1 lets a reload overwrite a switch, as its erratum says
(Revisions and errata).

A transmit switch for frame F is committed in the cycle in which the top's
slot count is 255 in the frame before F. The shadow map is copied into the
active map two cycles later, at the end of the cycle of the top's slot 1 of
F, and the last reload that training can make falls in the cycle of the
top's slot 2 of the first frame of traffic.

- A transmit map switch wins over the reloads. No reload after the cycle of
  its commitment changes the active transmit map until training is next
  started. A reload in the cycle of the commitment itself loads the active
  map, and the copy of the shadow map two cycles later overwrites it. The
  shadow map therefore serves every word from slot 0 of frame F on, for
  every switch committed after the cycle in which training starts, and for
  any F, the first frame of traffic included.
- Reloads before the commitment still load the active map, which then serves
  the words before slot 0 of frame F. A switch armed for a frame after the
  first frame of traffic therefore leaves the first frames of traffic on the
  map that training loaded.
- ``TRAIN_START`` does not cancel an armed switch. A switch still armed when
  training restarts fires at its frame as usual, and the new training's
  reloads after its commitment are dropped. A switch committed before
  training restarts, or in the cycle in which it restarts, holds off no
  reload of the new training, which loads the active transmit map again.
- A cancel in the cycle of a reload before the commitment cancels the armed
  switches, and the reload loads the map. A cancel in the cycle of the
  commitment, or in the two cycles after it, comes too late, as above, and
  the switch completes and holds off the reloads.
- A reload in the cycle of the top's slot s serves the word of slot s − 1
  at the stream port and every later word. The active transmit map
  (``TX_MAP``) shows it from the cycle after the reload. In the two cycles between a commitment and the copy it can show a
  reload of the commitment's cycle, and it shows the shadow map from the
  copy on.

The transmit map of one die must match the receive map of the far die,
which the far die's training set from the lanes that it found broken. A
transmit map switch is therefore armed together with a receive map switch of
the far die for the same frame, before traffic as under traffic. A
transmit map switch alone changes which physical lanes carry which logical
lanes, and the far die then delivers misplaced words.

When the module's transmit side is already in traffic there is no reload,
and a transmit map switch behaves as in every revision.

Training
--------

Training runs per module and needs both dies. Software starts it by writing
the module's bit of ``TRAIN_START``, which restarts both directions of that
module from any state. Each side then sends the training pattern and trains
its receive side against the far side's pattern.

Pattern
~~~~~~~

In slot s (top's count) of frame f, physical lane p carries the 16-bit word

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15 to 8
     - s
   * - 7 to 3
     - p
   * - 2 to 0
     - bits 3i+2 to 3i of the 48-bit information word, with i = s mod 16

and control track t carries frame mark (s = 0) and valid (s mod 2 = 1). The
pattern word of slot s is at ``phy_tx_data<m>`` four cycles after the top's
count is s, as a traffic word of that slot would be.

The information word is fixed for a whole frame:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15 to 0
     - frame f
   * - 16
     - DONE: this side's receive training is complete
   * - 17
     - LAST: this is the last pattern frame
   * - 22 to 18
     - failed lane f1 of this side's receive map (31: none, and 31 until
       DONE)
   * - 27 to 23
     - failed lane f2 of this side's receive map (31: none, and 31 until
       DONE)
   * - 47 to 28
     - 0

``TRAIN_START`` clears DONE and LAST from the first word of the restarted
pattern, and f1 and f2 change at the next slot 0.

Receive training
~~~~~~~~~~~~~~~~

The receive side works on the raw physical lanes read from the FIFO:

#. Align. The read point is set from the forwarded clock, which takes at
   most 16 cycles.
#. Seek. A lane is in step in a cycle when its bits 7 to 3 equal p and its
   bits 15 to 8 are one more than in the previous cycle. The far pattern is
   seen steadily once 12 or more lanes (not necessarily the same ones) are
   in step in each of 32 cycles running. The receive slot count is then
   loaded from the slot of the lowest lane that is in step with the same
   slot as the two lanes above it, so that no single lane in step with a
   wrong slot can set the count. With more than six lanes broken the
   pattern is never seen, and the module stays in ``TRAINING``. Where an
   offset is stored and the held read point is restored, Seek starts again
   with it before the count is loaded.
#. Check. For the next 512 cycles a lane fails if any word differs from p
   and the receive slot count in bits 15 to 3, or in bits 2 to 0 from the
   value that 10 or more of the 18 lanes carry there in that cycle, since
   every lane carries the same information bits in a slot. A control track
   fails if its frame mark or valid differs from the pattern. Training fails when
   more than two lanes, or both control tracks, fail. The module then shows
   ``FAILED``, sends 0 on its lanes and stays so until training is started
   again.
#. Map. The failed lanes become the receive map (f1 < f2, 31 for none) and
   the lowest working control track is selected. The information word is
   read from the lowest working lane, whose information bits agreed with
   most lanes throughout Check, over the next 16-slot group that starts
   at a receive slot that is a multiple of 16. Bits 27 to 0 are read in
   slots 0 to 9 of the group. Its frame number, which is the frame of that
   group, loads the receive frame count after slot 9, and ``RX_COUNT`` shows
   it from slot 11 of the group on. The side sets DONE in its pattern from
   the next frame on, with its receive map.
#. Far map. From the next 16-slot group on, the information word is read in
   every group. The group of the Map step is not checked for DONE. Once a
   group shows DONE, ``FAR_DONE`` is set and the far side's receive map is
   loaded into this side's active transmit map, which is loaded again from
   every later group until ``TX_TRAFFIC`` is set, unless a transmit map
   switch has been committed after the cycle in which training started
   (Armed switches, Transmit map switches and training).

A far map that the map registers would refuse does not come from a far die
that follows this specification, and what it loads is undefined.

Leaving the pattern
~~~~~~~~~~~~~~~~~~~

At slot 0 of each frame of the top's count the transmit side checks two
conditions: this side's DONE has been sent for at least two whole frames,
and the far side's DONE has been seen. When both hold, that frame is sent
with LAST set, and traffic starts at the next slot 0. The group that shows
the far side's DONE also loads the transmit map, unless a committed transmit
map switch holds off the reloads, and traffic is then sent on the switch's
map.

The receive side keeps ``st_rx_valid`` at 0 and ignores frame marks until
the receive slot 0 that follows a frame received with LAST set. Traffic is
delivered from that slot on and ``RX_TRAFFIC`` is set. A module is trained
when both ``TX_TRAFFIC`` and ``RX_TRAFFIC`` are set. ``TX_TRAFFIC`` is set
three cycles after the slot-0 word that starts traffic is at
``st_tx_data<m>``, and ``RX_TRAFFIC`` three cycles before the first delivered
word is at ``st_rx_data<m>``. ``TRAINING`` clears one cycle after
``TRAINED`` is set, so one read can show both. A far die that starts
later is waited for without a time limit, and the module shows ``TRAINING``
meanwhile.

Slip detection
~~~~~~~~~~~~~~

In traffic the receive side checks, in every slot, that the frame mark of
its selected track is 1 exactly when the receive slot count is 0. A core-side
monitor also requires the forwarded clock's write pointer to come round
within every 7 cycles. A lost forwarded edge moves the frame mark and is
found at the next frame mark, so up to one frame of words can be delivered
misplaced before it is found. Three or more lost edges in a row, or a
stopped clock, are found by the monitor within 7 cycles. Until then the
read point keeps reading entries that are no longer written, so up to five
words that were already delivered can be delivered again. Two lost edges in
a row are found by the monitor or at the next frame mark. On either event
the module clears ``RX_TRAFFIC``, and neither the word whose check found
the event nor any later word is delivered. It sets the sticky bit
``EVENTS.SLIP`` or ``EVENTS.CLOCK`` (both when both are found in one cycle),
increments ``SLIP_COUNT`` once and stays untrained until training is started
again. The transmit side continues traffic. If it has not reached traffic
yet, it stops sending the pattern and sends 0 until training is started
again, because ``TRAINING`` is cleared. Retraining is a step for both dies:
a die whose far side restarts training without it keeps delivering the
pattern as traffic, so software restarts the module on both dies.

Before traffic neither check acts. A forwarded clock that stops during
training leaves the last FIFO words to be read as the far pattern, which can
load any transmit map, and software restarts training on both dies.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain. The
requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high. The requester then lowers ``reg_req``, and the block
lowers ``reg_ack``. A new request may start once ``reg_ack`` is low. An
access takes about 10 ``reg_clk`` cycles. One access is in progress at a
time, so accesses to the top and to different modules never overlap and are
performed in the order of their requests. ``reg_rdata`` is 0 after a write.
Writes to read-only registers and reads of write-only registers and of
unused addresses are acknowledged with no effect and read 0.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Range
   * - 0x0000 to 0x00FF
     - top registers
   * - 0x1000 + 0x800m to 0x17FF + 0x800m
     - module m (m = 0 to 7), offsets below

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D44_0103
     - bits 31 to 16 block identifier 0x4D44, bits 15 to 0 revision (see
       Revisions and errata)
   * - 0x0001
     - ``PORT_STATUS``
     - RO, W1C
     - 0 (bit 0 follows the core reset)
     - bit 0 ``CORE_READY`` (RO): core domain out of reset. Bit 1 ``DROPPED``
       (W1C): an access met a core reset and was dropped
   * - 0x0002
     - ``SLOT``
     - RO
     - 0
     - bits 7 to 0 slot count, bits 31 to 16 frame count, sampled together
   * - 0x0003
     - ``SLOT_STATUS``
     - W1C
     - 0
     - bit 0 ``REALIGNED``. A realignment in the cycle of a clear leaves it
       set
   * - 0x0004
     - ``TRAIN_START``
     - WO
     -
     - bit m starts training of module m. Bits written together start their
       modules in the same cycle, and their transmit sides carry the pattern
       from the same cycle, whatever state each was in
   * - 0x0005
     - ``TRAIN_STATUS``
     - RO
     - 0
     - bits 7 to 0 trained, 15 to 8 failed, 23 to 16 training, bit m for
       module m, sampled together

``PORT_STATUS`` is kept in the ``reg_clk`` domain and answers while the core
domain is in reset. Every other register needs the core domain.

.. list-table:: Module registers (offset from the module's base)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``TRAINED``, 1 ``FAILED``, 2 ``TRAINING``, 3 ``RX_TRAFFIC``,
       4 ``TX_TRAFFIC``, 5 ``FAR_DONE``, 6 ``TX_BANK``, 7 ``RX_BANK``
       (active banks), sampled together
   * - 0x001
     - ``EVENTS``
     - W1C
     - 0
     - bit 0 ``SLIP``, 1 ``CLOCK``, 2 ``LATE``, 3 ``REFUSED``, 4 ``BAD_MAP``,
       5 ``MOVED`` (a training stored a new receive offset in place of a
       held one). An event in the cycle of a clear leaves its bit set
   * - 0x002
     - ``SLIP_COUNT``
     - RO, write clears
     - 0
     - bits 15 to 0, saturating at 0xFFFF. A write in the cycle of an
       increment leaves 1
   * - 0x003
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - bits 31 to 0, saturating at 0xFFFF_FFFF. A write in the cycle of an
       increment leaves 1
   * - 0x004
     - ``RX_MAP``
     - RO
     - 0x3FF
     - active receive map: bits 4 to 0 f1, 9 to 5 f2, 10 selected control
       track
   * - 0x005
     - ``TX_MAP``
     - RO
     - 0x3FF
     - active transmit map: bits 4 to 0 f1, 9 to 5 f2
   * - 0x006
     - ``RX_MAP_SHADOW``
     - RW
     - 0x3FF
     - shadow receive map, fields as ``RX_MAP``
   * - 0x007
     - ``TX_MAP_SHADOW``
     - RW
     - 0x3FF
     - shadow transmit map, fields as ``TX_MAP``
   * - 0x008
     - ``ARM``
     - RW
     - 0
     - bits 15 to 0 target frame, 16 transmit swap, 17 receive swap,
       18 transmit map, 19 receive map
   * - 0x009
     - ``RX_COUNT``
     - RO
     - 0
     - bits 7 to 0 receive slot count, 31 to 16 receive frame count, sampled
       together
   * - 0x00A
     - ``TRAIN_RESULT``
     - RO
     - 0
     - bits 17 to 0 failed lanes of the last Check, bit 18 + t failed
       control track t. Written when Check ends, and kept while a later
       training runs up to then
   * - 0x00B
     - ``RX_OFFSET``
     - RO, write clears
     - 0
     - bits 7 to 0 stored receive offset, bit 8 ``HELD`` (an offset is
       stored). A write of any value clears both, and the next training
       stores a new offset without setting ``MOVED``
   * - 0x400 to 0x5FF
     - ``TX_SCHEDULE``
     - RW
     - unknown
     - transmit shadow word of slot (offset − 0x400) / 2, low half at even
       offsets, high half at odd
   * - 0x600 to 0x7FF
     - ``RX_SCHEDULE``
     - RW
     - unknown
     - receive shadow word, arranged the same way

A map write whose f1 is 31 while f2 is not, whose f2 is not above f1
(unless both are 31), or that names a lane above 17 other than 31, is
refused, leaves the shadow unchanged and sets
``EVENTS.BAD_MAP``. A map of one failed lane is written with f1 set and f2 at
31. Training overwrites the active maps directly, and leaves the shadows
alone. A shadow map written while its switch is armed is copied as it
stands in the cycle in which the enable bit clears, and a write in that
cycle takes effect after the copy.

Resets
------

Each clock domain has its own reset. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Effect
   * - ``core_rst_n``
     - ``core_clk``, and each module's ``fwd_clk`` through its own
       synchroniser
     - Every module becomes untrained with the active banks at 0 and the maps
       at no failure, in both the active and the shadow maps. Arms, events,
       counts and the stored receive offset clear. Stream words are
       dropped, ``st_rx_valid<m>``, ``st_rx_data<m>`` and ``phy_tx_*`` are 0,
       and the FIFOs are not written. SRAM contents are kept. The slot count
       restarts at 0. Register accesses are acknowledged without effect,
       read 0 and set ``PORT_STATUS.DROPPED``. A request that the core side
       has finished keeps its response until ``reg_clk`` has taken it
   * - ``reg_rst_n``
     - ``reg_clk``
     - ``reg_ack`` goes low and ``reg_rdata`` to 0 at the next rising edge
       of ``reg_clk``, and ``PORT_STATUS.DROPPED`` clears. The core domain is
       not reset and keeps its state and traffic. An access that had already
       reached the core domain completes there once, and its acknowledge is
       discarded. After the reset ends, ``reg_ack`` stays low until the core
       side is idle, so a new request waits at most about 10 cycles of
       ``reg_clk``

The mesh registers have no reset. Each reset pin drives a synchroniser of
its own domain, which asserts at once and releases after two rising edges
of its clock, or three when the pin rises close to an edge. The flops take
the reset synchronously from the synchroniser, so the clock must run for a
reset to act. The core reset is registered once more at the top and again
at each partition's port. When ``core_rst_n`` falls, ``st_rx_valid<m>`` is
0 from the second rising edge of ``core_clk``, ``phy_tx_*`` from the third
and ``st_rx_data<m>`` from the fourth. When it rises, the top's core logic
is out of reset in the cycle that begins with the third or fourth rising
edge of ``core_clk``, each module one cycle later, and its ``fwd_clk`` side
some cycles of ``fwd_clk`` after that through its own synchroniser. The
register port is out of reset from the second or third rising edge of
``reg_clk`` after ``reg_rst_n`` rises, and an access that starts in the
first cycle after ``reg_rst_n`` rises is accepted as above. A stream word
presented in the first cycle after the core domain leaves reset is dropped,
because no module is trained.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Shadow write and bank swap in the same cycle
     - Cannot meet: schedule writes to a direction with an armed swap are
       refused (``EVENTS.REFUSED``)
   * - Repair-map change while traffic flows
     - Armed for one frame number on both dies, the maps switch on the same
       word with no loss
   * - Register access while the core domain is in reset
     - Acknowledged, no effect, reads 0, ``PORT_STATUS.DROPPED`` set. A
       request that meets the start of a core reset either completes
       normally or is acknowledged in this way after it may already have
       been performed. One that is pending when the reset ends is
       acknowledged in this way and not performed. No request is performed
       twice
   * - Accesses to two modules, or to a module and the top
     - Cannot meet, because one access is in progress at a time
   * - ``reg_rst_n`` in the middle of a handshake
     - As in the reset table
   * - Stream words during reset or training
     - Dropped, and counted in ``DROP_COUNT`` outside reset
   * - The halves of a schedule word in either order or to different slots
     - Each half-write changes only its own half, so the order is free
   * - A forwarded clock losing one edge in traffic
     - Found at the next frame mark. Up to one frame of words is delivered
       misplaced first
   * - A forwarded clock losing three or more edges in a row, stopping or
       restarting in traffic
     - Found within 7 cycles. Up to five words already delivered can be
       delivered again first. After a restart the module stays untrained
       until training is started again
   * - A slip and a lost clock found in the same cycle
     - Both ``EVENTS`` bits are set and ``SLIP_COUNT`` increments once
   * - ``TRAIN_START`` in the cycle in which a slip or a lost clock is found
     - Training restarts, and the event is still recorded in ``EVENTS`` and
       ``SLIP_COUNT``
   * - A switch armed for a frame that has already passed, or accepted in
       or after the cycle that commits slot 0 of its frame
     - Fires at the next slot 0, ``EVENTS.LATE`` set
   * - A cancel in the cycle in which a switch is committed
     - That switch completes, and the other armed switches are cancelled
   * - A shadow map write in the cycle in which its switch copies it
     - The previous shadow map is copied, and the shadow then holds the
       written map
   * - A schedule read in the cycle of a bank swap
     - Returns the word of the bank that was the shadow in the cycle of the
       read
   * - A clear of an ``EVENTS`` or ``SLOT_STATUS`` bit in the cycle of an
       event that sets it
     - The bit stays set
   * - A write to ``SLIP_COUNT`` or ``DROP_COUNT`` in the cycle of an
       increment
     - The count is 1 afterwards
   * - A register write while training runs
     - Performed as at any other time. Of the registers, training itself
       writes only ``STATUS``, the active maps, ``RX_COUNT``,
       ``TRAIN_RESULT``, ``RX_OFFSET`` and ``EVENTS.MOVED``, and
       ``DROP_COUNT`` counts the words dropped meanwhile
   * - A transmit map switch that fires while training runs
     - Holds until the next ``TRAIN_START``, and training's later reloads of
       the transmit map are dropped. Revision 1.1 overwrites it (Revisions
       and errata)
   * - One die training while the other is in reset
     - The training die waits in Seek until the far pattern is steady
   * - A configuration read of a module while training changes the status
     - The read returns the status of one cycle, before or after the change
   * - A switch armed before training has loaded the receive count
     - Fires at the first receive slot 0 after the count is loaded, before
       the first word is delivered
   * - A retraining that measures a near-coincident forwarded edge on the
       other side of the core edge
     - The held read point is restored, and the latency and ``RX_OFFSET``
       are unchanged
   * - A retraining after a phase change of more than one cycle, a far die
       reset or a slot count realignment
     - The new read point is taken, ``RX_OFFSET`` shows its offset and
       ``EVENTS.MOVED`` is set
   * - A write to ``RX_OFFSET`` in the cycle in which Seek ends
     - As if the write came just after. The training's choice stands,
       ``EVENTS.MOVED`` included, and the offset is then cleared. After a
       restore the repeated Seek stores a new offset without setting
       ``MOVED``, and otherwise the next training does

Partition ports
---------------

The partition ``lane_module`` has the stream and PHY ports of one module
without the module number (``st_tx_data``, ``phy_rx_ctl``, ``fwd_clk``) and
the following ports toward the top. Every one of them is registered on the
partition side.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, synchronous to ``core_clk``, from the top's synchroniser
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[10:0]``, ``cfg_wdata[31:0]``
     - in
     - 45
     - one-cycle request of the configuration bus, module offset as address
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - 33
     - one-cycle acknowledge with read data, 0 for a write. One request is
       outstanding at a time
   * - ``ctl_slot_zero``, ``ctl_frame[15:0]``
     - in
     - 17
     - ``ctl_slot_zero`` is 1 in the cycle in which the word at the
       partition's ``st_tx_data`` has slot 0, and ``ctl_frame`` is the frame
       of the word at the partition's ``st_tx_data`` in every cycle
   * - ``ctl_train``
     - in
     - 1
     - one-cycle pulse that starts training
   * - ``sts_trained``, ``sts_failed``, ``sts_training``
     - out
     - 3
     - ``STATUS`` bits 0 to 2, one cycle later, for ``TRAIN_STATUS``
   * - ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, in, out
     - 13
     - scan enable and chains, 0 to 3 on ``core_clk`` and 4 and 5 on
       ``fwd_clk``

The partition's ``st_tx_data`` is one cycle behind the top's port, because of
the top's stream register, and its ``st_rx_data`` one cycle ahead.

With ``cfg_valid`` high in cycle v, ``cfg_ack`` is high in cycle v + 3 for a
register or a refused schedule write, v + 4 for a schedule read and v + 5
for a schedule write. A register write takes effect at the end of cycle
v + 2. A read returns the value of cycle v + 2, and a schedule read the word
of the bank that is the shadow in cycle v + 2, so an enable bit of ``ARM``
reads 1 in the cycle of its commitment.

The module's logic leaves reset one cycle after ``core_rst_n`` rises, and
``cfg_valid`` and ``ctl_train`` are ignored in the cycle in which
``core_rst_n`` first reads 1.

Revisions and errata
--------------------

Revision 1.1 is the released design. Revision 1.2 is the same design with
one functional change, taken into the released layout as an ECO: a transmit
map switch wins over training's reloads (Armed switches, Transmit map
switches and training). Nothing else that the ports or registers show in
functional operation differs between them. The ECO adds one register to scan
chain 3 of each module, which is therefore one register longer. ``ID`` reads
the same in both revisions, so software that cannot tell the revision from
the part keeps the workaround of revision 1.1.

Revision 1.3 has revision 1.2's function without the errata that the table
below gives for both, laid out anew on the updated kit with the same
outline, pins and pin order at both levels. This specification gives the
behaviour of revision 1.3. Its ``ID`` gives
the revision in bits 15 to 0, major number in bits 15 to 8 and minor number
in bits 7 to 0. Revisions 1.1 and 1.2 read 0x0001 there, from before the
field was numbered so.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
   * - 1.1
     - 0x4D44_0001
   * - 1.2
     - 0x4D44_0001
   * - 1.3
     - 0x4D44_0103

.. list-table::
   :header-rows: 1

   * - Revision
     - Erratum
     - Software workaround
   * - 1.1
     - Training reloads the active transmit map from every group that shows
       the far side's DONE until ``TX_TRAFFIC`` is set, and a transmit map
       switch does not hold off these reloads. A transmit map switch whose
       copy comes before the last reload is overwritten by the first reload
       after its copy. One armed for the first frame of traffic serves only
       the word of slot 0 of that frame when a reload falls in the cycle of
       the top's slot 2 of that frame, and the reloaded map serves every
       later word.
     - Arm a transmit map switch only for a frame after the first frame of
       traffic.
   * - 1.1 and 1.2
     - Check compares bits 15 to 3 of each lane only, and the information
       word is read from the lowest working lane alone. A lane that is wrong
       only in bits 2 to 0 passes training and corrupts those bits of every
       word that it carries, and as the lowest working lane it corrupts the
       information word.
     - Check the delivered words end to end after training, and map a lane
       that corrupts them out by a receive map switch and the far die's
       transmit map switch for the same frame.
   * - 1.1 and 1.2
     - Seek loads the receive slot count from the lowest lane in step. One
       lane in step with a wrong slot, as the lowest lane in step, fails
       every other lane in Check, and training fails.
     - None. The module stays untrained.
   * - 1.1 and 1.2
     - A slip or stopped clock found in the frame that carries LAST, while
       the transmit side still sends the pattern, does not stop the
       transmit side, which enters traffic at the next slot 0 and sends
       stream words without ``TRAINING``.
     - Restart training on both dies after every ``EVENTS.SLIP`` or
       ``EVENTS.CLOCK``, as for any slip.
   * - 1.1 and 1.2
     - A core reset clears the register port's finished state at once. A
       read that meets the start of a core reset just after the core side
       has finished it can be acknowledged with some bits of the read word
       and some of 0, with ``DROPPED`` clear.
     - Discard register reads that may have met the start of a core reset,
       and read again.
   * - 1.2
     - None besides the above. ``ID`` reads as in revision 1.1.
     - None.
   * - 1.3
     - None known.
     - None.
