Itzehoe-FGX interface
=====================

This page defines what is seen at the ports of ``fgx_top`` and ``fgx_lane``
and in the AXI4-Lite registers. A bench or a reference model can be written
from it alone. Cycle numbers count rising edges of ``core_clk``; "cycle t"
is the cycle that starts at edge t. A value "in cycle t" is the value of a
register loaded at edge t.

Blocks and words
----------------

A 66b block is 66 bits wide. Bits [65:64] are the sync header and bits
[63:0] the payload, whose byte 0 is bits [7:0]. A word is two blocks, block 0
in bits [65:0] and block 1 in bits [131:66]. Block 0 is first in time.

Overhead
--------

A lane carries one overhead block after every ``20 x N`` data blocks, where N
is ``OH_SPACING`` (1 to 1023, reset value 1023). The spacing is therefore
``S = 20 x N + 1`` blocks. Eight overhead blocks make an overhead frame and
32 frames make a multiframe, so a multiframe is ``256 x S`` blocks, or
``128 x S`` words.

The fields follow the OIF FlexE Implementation Agreement in spirit, and the
positions below are the ones this design uses.

.. list-table:: Overhead blocks of a frame (payload bits)
   :header-rows: 1

   * - Block in frame
     - Sync header [65:64]
     - Fields
   * - 0 (frame start)
     - ``2'b10`` (bit 65 is 1)
     - [7:0] = 0x4B, [8] C, [9] OMF, [10] RPF, [31:12] group number,
       [35:32] = 0x5, [63:36] = 0
   * - 1
     - ``2'b01``
     - [7:0] PHY number, [8] C, [63:16] PHY map
   * - 2
     - ``2'b01``
     - [8] C, [9] CR, [10] CA, [31:16] calendar A client of slot f,
       [47:32] calendar B client of slot f, [63:48] CRC-16
   * - 3 to 7
     - ``2'b01``
     - management channel, not interpreted

The marker is a block with sync header ``2'b10``, payload [7:0] = 0x4B and
payload [35:32] = 0x5. Only block 0 of a frame carries it. OMF is 0 in frames
0 to 15 of a multiframe and 1 in frames 16 to 31. The multiframe starts with
the frame start block whose OMF is 0 after a frame whose OMF was 1.

Frame f (0 to 19) of a multiframe carries slot f of both calendars. Frames
20 to 31 carry no calendar entry, and their client fields are ignored.

The CRC-16 uses the polynomial x^16 + x^15 + x^2 + 1 (0x8005), an initial
value of 0, no reflection and no final inversion. It runs over the 176-bit
message {block 0 payload[63:0], block 1 payload[63:0], block 2
payload[47:0]}, most significant bit first, and must equal block 2
payload[63:48]. A frame whose CRC fails is counted as a CRC error, and none
of its C, CR or calendar fields is used.

Client number 0xFFFF means an unassigned slot.

Ports of fgx_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 1818 ps, rising edges on ``core_clk`` rising edges
   * - ``core_rst_n``
     - in
     - 1
     - any
     - datapath reset, active low
   * - ``axi_aresetn``
     - in
     - 1
     - any
     - register file reset, active low
   * - ``pcs_data``
     - in
     - 1056
     - core
     - PCS lane i word at ``[132*i +: 132]``
   * - ``pcs_valid``
     - in
     - 8
     - core
     - bit i qualifies lane i's word
   * - ``client_block``
     - out
     - 1056
     - core
     - client lane j at ``[66*j +: 66]`` is block ``j % 2`` of PHY lane ``j / 2``
   * - ``client_id``
     - out
     - 256
     - core
     - client number of client lane j at ``[16*j +: 16]``
   * - ``client_slot``
     - out
     - 128
     - core
     - slot of client lane j at ``[8*j +: 8]``, 255 for an overhead block
   * - ``client_valid``
     - out
     - 16
     - core
     - bit j qualifies client lane j
   * - ``s_axi_*``
     - both
     -
     - axi
     - AXI4-Lite slave, 16-bit address, 32-bit data (below)
   * - ``cal_ca``
     - out
     - 1
     - core
     - calendar acknowledged to the far end through the local transmitter, 0 for A and 1 for B
   * - ``cal_in_use``
     - out
     - 1
     - core
     - calendar in use by the group, 0 for A and 1 for B
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 19
     -
     - chain inputs: [2i+1:2i] lane i, [16] and [17] top core, [18] top AXI
   * - ``scan_out``
     - out
     - 19
     -
     - chain outputs, same order

The AXI4-Lite signals are ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. There are no protection signals.

Ports of fgx_lane
-----------------

Every lane port is registered inside the lane next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``lane_rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register of the top
   * - ``pcs_data``, ``pcs_valid``
     - in
     - 132, 1
     - word from the PCS
   * - ``cli_block``, ``cli_valid``
     - out
     - 132, 1
     - released word, both blocks valid together
   * - ``cli_client``
     - out
     - 32
     - client number of block 0 in [15:0], of block 1 in [31:16]
   * - ``cli_slot``
     - out
     - 16
     - slot of block 0 in [7:0], of block 1 in [15:8]
   * - ``aln_wr``
     - out
     - 1
     - one entry was written in the previous cycle
   * - ``aln_mf``
     - out
     - 1
     - with ``aln_wr``: that entry holds a multiframe start in its block 0
   * - ``aln_fill``
     - out
     - 9
     - entries written and not yet read while the lane is a member, else 0
   * - ``aln_join``, ``aln_read``
     - in
     - 1, 1
     - read command from the aligner (below)
   * - ``cfg_lane_en``
     - in
     - 1
     - lane enabled by register
   * - ``cfg_oh_spacing``
     - in
     - 10
     - N of the overhead spacing
   * - ``cfg_lane_id``
     - in
     - 3
     - lane number, tied at the top
   * - ``cfg_cal_arm``
     - in
     - 1
     - 1 while the sequencer acknowledges a request; freezes the calendar not in use
   * - ``sts_frame_lock``, ``sts_mf_lock``, ``sts_los``
     - out
     - 1 each
     - write side: frame lock, multiframe lock, loss of signal (levels)
   * - ``sts_crc_err``
     - out
     - 1
     - one-cycle pulse for each frame whose CRC failed (write side)
   * - ``sts_wr_on``
     - out
     - 1
     - the write side writes and reports entries
   * - ``sts_ovf``
     - out
     - 1
     - the write side stopped on an overflow (level, until the lane leaves)
   * - ``sts_rx_c``, ``sts_rx_cr``
     - out
     - 1 each
     - C and CR voted from the last frame read with a good CRC
   * - ``sts_cal_rx``
     - out
     - 1
     - every slot of the calendar not in use was received with a good CRC since the last switch, join or change of the voted CR
   * - ``sts_cal_in_use``
     - out
     - 1
     - calendar used by the lane's tagger
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two scan chains

The read command is decoded as follows.

.. list-table::
   :header-rows: 1

   * - ``aln_join``
     - ``aln_read``
     - Meaning
   * - 0
     - 0
     - no read
   * - 0
     - 1
     - read the next entry (member only)
   * - 1
     - 1
     - join: become a member, read the recorded multiframe-start entry
   * - 1
     - 0
     - leave: stop being a member

Fixed latencies
---------------

These hold without contention. They are register stages and never stall.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``pcs_data`` at the top port
     - ``pcs_data`` at the lane port
     - 1
   * - word completing an entry at the lane's ``pcs_data`` port
     - ``aln_wr`` for that entry
     - 4
   * - ``aln_mf`` or ``aln_wr`` at a lane port
     - ``aln_read`` or ``aln_join`` at every lane port
     - 2 (bound 6)
   * - ``aln_read`` at a lane port
     - ``cli_*`` at the lane port (release to aligned data)
     - 5 (bound 5)
   * - ``cli_*`` at a lane port
     - ``client_*`` at the top port
     - 1

For lane A whose multiframe-start block arrives in block 1, the entry is
completed by the next valid word, so its data leaves one word later.

Write side
----------

The overhead locator searches for the marker in both blocks of each valid
word. A change of ``cfg_oh_spacing`` drops frame and multiframe lock and
restarts the search, so a lane that searched at the reset spacing locks
at the new one without delay. A marker found S x 8 blocks after a previous marker gives frame lock.
While it waits those 8 x S blocks for the confirming marker, the locator
ignores other markers, and when no marker comes there it searches again.
With frame lock, the frame start is expected every 8 x S blocks, and three
misses in a row lose frame lock. ``sts_los`` rises after 32 cycles without a
valid word and falls with the next valid word. Loss of signal drops frame
and multiframe lock, because the block count stops while no word comes.
After the last valid word at the lane's ``pcs_data`` port, ``sts_los`` rises
and ``sts_wr_on`` falls at the lane port within 36 cycles.

A good frame is one whose frame start carried the marker and whose CRC
passed, both under frame lock. Multiframe lock is taken at the CRC check of
a good frame with OMF 0 that follows a good frame with OMF 1, and that frame
is frame 0. The frame whose marker gives frame lock can be the first of the
two but never the second, since the frame before it was not checked, so the
marker that gives frame lock never gives multiframe lock. Multiframe lock is
lost with frame lock, on two frames in a row whose OMF differs from the
expected value, or on one good frame whose OMF differs. In the two-in-a-row
check a frame whose frame start was missed may count either way, and it is
never a good frame. With multiframe lock, a multiframe start is a frame
start with the marker and OMF 0 at the position of frame 0, when the frame
start before it also had the marker and OMF 1. A missed marker at either of
the two is no multiframe start. The frame 0 at which multiframe lock is taken is not
a multiframe start, because its own CRC is known only after its start, so
the first multiframe start comes one multiframe later.

The write side starts at a multiframe start when the lane is enabled, has
multiframe lock, has no loss of signal and is not a member. If the
multiframe start is in block 1, every entry from then on holds {block 1 of
one word, block 0 of the next valid word}, so that every entry holds an
aligned pair with the earlier block as its block 0. The entry that holds the
multiframe start is reported with ``aln_mf``, and so is every later
multiframe start.

The write side stops when it loses frame lock or multiframe lock, declares
loss of signal, or would write into an entry that has not been read while
the lane is a member (overflow). The last entry written is reported, and
``sts_wr_on`` falls no earlier than the last ``aln_wr``. It restarts only at
a multiframe start after the lane has left, so every member delivers an
unbroken run of blocks. ``cfg_lane_en`` stops a lane that is not a member,
and a member keeps writing until it leaves. A lane that is not a member
stops on a disable once ``cfg_lane_en`` has been 0 at its input register
for two cycles with no join command there, since a join that the aligner
decided on the enable before the disable takes three cycles to make the
lane a member. Such a lane joins, keeps writing and leaves at the next
boundary read like any disabled member.

While a lane is a member, ``aln_fill`` counts written entries not yet read.
Overflow is declared before the write that would overwrite an unread entry,
and that write and all later ones are dropped. The entries already written
are delivered, the lane then leaves, and it rejoins like an added PHY.

Read side and tagging
---------------------

A join reads the entry recorded with the latest ``aln_mf``. Each later read
returns the next entry. A read of an entry in the same cycle as its write
returns the old contents; this cannot happen while the aligner keeps its
credit rule.

The tagger counts block positions from the multiframe start read at the
join. Position 0 of each spacing period is an overhead block, tagged slot
255 and client 0xFFFF. A data block at position p (1 to 20 x N) gets slot
``cfg_lane_id x 20 + (p - 1) mod 20`` and the client number of that slot in
the calendar in use.

The tagger holds calendars A and B, each 20 entries of 16 bits, set to
0xFFFF at a join, and a written bit for each entry, cleared at a join. Block
2 of frame f < 20, read with a good CRC, writes entry f of each calendar and
sets its written bit, with two exceptions. An entry of the calendar in use
is written only while its written bit is 0, so the calendar in use is
learned once after a join and never changes under traffic. The calendar not
in use is not written while ``cfg_cal_arm`` is 1. At a switch the written
bits of the calendar that goes out of use are cleared, and so are those of
the calendar not in use when the voted CR changes, so that a request is
acknowledged only on a calendar received in full after it was made. The
frame whose CR changes the vote also counts its own entry as received.
``sts_cal_rx`` is 1 when every written bit of the calendar not in use is
set. C and CR are the
majority of the three C copies and the CR bit of the last frame read with a
good CRC.

A good frame's entries and vote are written at the end of the tag cycle of
its block 2. Block 2 is always block 0 of its entry, and the data block
beside it (position 1, slot 0) takes slot 0's new entry in that cycle, so
every data block of slot f after block 2 of frame f carries the learned
client number.

The write side votes C in the same way on every frame with a good CRC and
records the last vote before each multiframe start together with the entry
of that start. At a join the calendar in use is that recorded vote. At each
later multiframe start the tagger switches to the voted C if it differs. A far transmitter that changes C during multiframe m switches its
calendar at the start of multiframe m + 1, which is where all lanes switch.

Group aligner
-------------

The aligner keeps a credit count per lane. For a member it is the entries
reported less the entries read. For a lane that is not a member it is the
entries reported since and including its latest ``aln_mf``, and that marker
is valid while the count is below ``DESKEW_DEPTH - 8`` and the lane's
``sts_wr_on`` has stayed 1 since that ``aln_mf``. A marker belongs to the run
of the write side that reported it, and it is dropped in the cycle in which
the aligner captures ``sts_wr_on`` at 0, so a restarted write side has no
valid marker before its new ``aln_mf``. An expired marker is never joined.

In each cycle the aligner reads all members when every member either has a
credit or has ``sts_wr_on`` at 0. A member whose ``sts_wr_on`` is 0 and
whose credits are spent leaves in that cycle. It counts reads from the first
read of the group, modulo 128 x S, and a read at count 0 is a group
multiframe boundary.

The group starts when at least one enabled lane that is not refused has a
valid marker, and either every enabled lane that is not refused and has no
loss of signal (``sts_los`` at 0, as the status block captures it) has a
valid marker too, or one of the valid markers has reached a count of
``DESKEW_DEPTH - 9`` and would expire next. The lanes with a valid marker
join with the first read, and the others are added later like added PHYs.
A lane whose write side is not on yet is waited for, since lanes reach
their first multiframe starts at their skews. A dead lane never holds the
group back, and a lane beyond the skew tolerance, or one that never reaches
a multiframe start, holds it only until a valid marker would expire.

At each boundary read:

* a member that is no longer enabled leaves, and the others read;
* an enabled lane that is not a member, not refused, and has a valid marker
  joins.

An enabled lane that is not a member, not refused, and has multiframe lock,
no loss of signal and ``sts_wr_on`` but no valid marker is late. The
aligner then stops before the boundary read and waits for its marker, and
joins it with the boundary read. Every lane that is late in any cycle of a
pause is waited for, including one whose marker expires during the pause.
The aligner gives up, resumes without a late lane and marks it refused
(``ADD_REFUSED``) in any of these cases:

* the late lane loses multiframe lock or signal;
* a member's credit count reaches ``DESKEW_DEPTH - 8``, checked in the
  first paused cycle too, so a member already at that count means no pause
  (a late lane whose marker arrives in the cycle in which that count is
  reached joins);
* the late lane has reported ``DESKEW_DEPTH - 8`` entries since it was
  first waited for without an ``aln_mf`` (it was early, not late, and its
  marker expired).

A refused lane stays refused until the next write to ``LANE_EN`` whose
byte 0 strobe is 1, which clears every refusal, so software retries a lane
by writing its bit at 1 again. A join against a lane disable in the same
boundary: the disable wins, and the lane does not join. A group whose last
member leaves stops, and starts again by the start rule.

A/B switch sequencer
--------------------

A calendar request is pending when the members agree on CR and it differs
from the calendar in use. It is acknowledged while every enabled lane is a
member with ``sts_cal_rx`` at 1. ``cal_ca`` carries a calendar, 0 for A and
1 for B: the requested calendar while the request is acknowledged, and
otherwise the C voted by the lowest-numbered member, held while the group
has no member. The far end may switch when the CA it receives equals its
CR, and trusts CA only once the group has run for a multiframe, because
the reset value (A) reads like an acknowledgement of A. ``cfg_cal_arm`` is 1 while the request is acknowledged. A member takes
part in the CR vote from its join, with the CR recorded with its join until
its first good frame.

A change of the calendar in use is always followed. ``C_UNACKED`` is set
when a member's voted C differs from its calendar in use (the far end has
announced a switch) while no request for that calendar is acknowledged.
``C_DISAGREE`` is set when members disagree on the calendar in use.
``cal_in_use`` is the calendar in use of the lowest-numbered member, and 0
while there is none.

The far end changes C no later than frame 30 of a multiframe, so that at
least two frames carry the new value before the switch and one CRC error
cannot delay one lane's switch.

Software keeps this order, which the hardware does not check. It enables an
added PHY's lane and waits until the lane is a member before the far end
requests the calendar that uses it. It writes ``LANE_EN`` only while no
request is pending. It removes a PHY, by writing its ``LANE_EN`` bit to 0,
only when neither calendar gives the PHY slots. The aligner then drops the
lane at the next group multiframe boundary.

Registers
---------

Every register is 32 bits at a word-aligned byte address, and address bits
[1:0] are ignored. Unlisted bits read 0 and ignore writes. An access to an
unmapped address returns SLVERR, and a read of one returns 0. Byte strobes
apply to RW registers, and W1C registers ignore them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x46475801
     - design identifier
   * - 0x0004
     - ``LANE_EN``
     - RW
     - 0
     - [7:0] lane enables
   * - 0x0008
     - ``OH_SPACING``
     - RW
     - 1023
     - [9:0] N; a write that would leave N at 0 stores 1. The core takes a
       new value only while no lane is enabled and the group has no member,
       so a change or an AXI reset under traffic takes effect after the
       group has emptied.
   * - 0x000C
     - ``GROUP_STATUS``
     - RO
     - 0
     - [7:0] members, [8] running, [9] paused for a late lane, [10] calendar
       in use, [11] ``cal_ca``, [12] CR of the members, [13] request
       acknowledged, [23:16] refused
       lanes, [31:24] lanes with a valid marker
   * - 0x0010
     - ``GROUP_EVENT``
     - W1C
     - 0
     - [0] ``C_UNACKED``, [1] ``C_DISAGREE``, [2] ``ADD_REFUSED``
   * - 0x0100 + 16 x i
     - ``LANE_STATUS[i]``
     - RO
     - 0
     - [0] frame lock, [1] multiframe lock, [2] loss of signal, [3] C,
       [4] CR, [5] calendar received, [6] calendar in use, [7] write on,
       [8] overflow, [9] member, [24:16] fill
   * - 0x0104 + 16 x i
     - ``LANE_EVENT[i]``
     - W1C
     - 0
     - [0] CRC error, [1] overflow, [2] lock lost (frame or multiframe),
       [3] loss of signal. Overflow, lock lost and loss of signal are set
       when the condition begins.

Event bits are set in the core clock domain and are never lost. A clear and
a new event in the same cycle leave the bit set. The cycle of a clear is the
register write's cycle, so an event that sets its bit at the core edge on
which the register is written, or in the core cycle after it, leaves the bit
set. Status and event registers
read their core-side values, which are the core's reset values during a core
reset.

AXI4-Lite transfers
-------------------

The slave takes one write and one read at a time. It accepts ``AW`` and
``W`` in either order or together, writes the register in the cycle after
both are accepted, and then raises ``BVALID``. A read samples the register
in the cycle its ``AR`` handshake completes and returns ``RVALID`` in the
next cycle. A read and a write of the same register that complete in the
same cycle return the old value. Responses are OKAY unless the address is
unmapped.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - clears lanes, aligner and sequencer; ``client_valid``, ``cal_ca`` and
       ``cal_in_use`` are 0, PCS input is ignored; the register file keeps
       its contents and completes AXI transfers
   * - ``axi_aresetn``
     - 16 ``axi_clk`` cycles
     - returns every register to its reset value (all lanes disabled); no
       AXI channel accepts a transfer until it ends; the core sees the
       lanes disabled and applies the normal rules

Each reset is synchronized in both directions by three flops of its own
clock. The register file and the top's core logic see it three cycles after
the pin in either direction, and the lanes, behind the ``lane_rst_n``
register and their own input register, five cycles after it. The first AXI
transfer can be accepted in the fourth ``axi_clk`` cycle after
``axi_aresetn`` rises.
