TXSEC interface
===============

TXSEC takes plaintext MPDUs (MAC header first, no FCS), each behind a two-beat descriptor,
from the transmit queue manager on the 64-bit AXI4-Stream s_axis. It sends the protected
MPDUs to the framer on the 64-bit AXI4-Stream m_axis, each with the Protected bit set in its
MAC header, the 8-byte GCMP header after the MAC header, the ciphertext and the 16-byte MIC.
Configuration packets (no-op, key install, PN set, key delete, slot read) arrive in band on
s_axis and act in stream order. Status packets leave on m_axis between PPDUs and never carry
key material. One clock, clk, runs at 1.125 GHz (888.9 ps).

This document states everything that can be seen at the ports. Its rules are what the
testbench and the reference model check.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - Functional clock, 0.8889 ns
   * - rst_n
     - in
     - 1
     - Reset, active low, asynchronous to clk, synchronised inside on both edges
   * - s_axis_tdata
     - in
     - 64
     - Ingress data, stream byte k of a beat in tdata[8k+7:8k] (lane k)
   * - s_axis_tkeep
     - in
     - 8
     - Byte enables, read only on the last beat of an MPDU
   * - s_axis_tlast
     - in
     - 1
     - Last beat of a packet
   * - s_axis_tvalid
     - in
     - 1
     -
   * - s_axis_tready
     - out
     - 1
     -
   * - m_axis_tdata
     - out
     - 64
     - Egress data, byte k in lane k
   * - m_axis_tkeep
     - out
     - 8
     - All ones, except on an MPDU's last beat (see `Egress MPDUs`_)
   * - m_axis_tlast
     - out
     - 1
     - Last beat of each MPDU and of each status packet
   * - m_axis_tuser
     - out
     - 4
     - [0] status packet, [1] first beat of a PPDU, [2] last beat of a PPDU, [3] aborted or
       dropped MPDU
   * - m_axis_tvalid
     - out
     - 1
     -
   * - m_axis_tready
     - in
     - 1
     -
   * - scan_clk
     - in
     - 1
     - Shift clock, 5.0 ns, asynchronous to clk
   * - scan_mode
     - in
     - 1
     - Test mode
   * - scan_en
     - in
     - 1
     - Scan shift enable
   * - scan_in
     - in
     - 24
     - Scan chain inputs
   * - scan_out
     - out
     - 24
     - Scan chain outputs

In functional mode scan_mode and scan_en are 0, scan_in is ignored, scan_out carries no
function and scan_clk may toggle. The testbench holds scan_in at 0. Test mode is described
in *TXSEC integration notes*.

Both streams follow AXI4-Stream. A beat transfers at a rising edge of clk with tvalid and
tready both high, and a source holds tvalid and the beat until it transfers. The block
keeps that rule on m_axis except when a reset closes the port.

Ingress packets
---------------

Every packet starts with descriptor beat 0. Fields are bit ranges of tdata, and bits not
listed are zero and not checked.

.. list-table:: Descriptor beat 0
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [1:0]
     - Kind: 0 new MPDU, 1 retry MPDU, 2 configuration, 3 reserved
   * - [7:2]
     - Key slot, 0 to 63
   * - [11:8]
     - TID
   * - [12]
     - First MPDU of its PPDU
   * - [13]
     - Last MPDU of its PPDU
   * - [29:16]
     - MPDU length in bytes (MAC header and plaintext payload, no FCS), MPDU kinds only
   * - [35:32]
     - Configuration opcode, configuration kind only

MPDU packets
~~~~~~~~~~~~

An MPDU packet (kind 0 or 1) is descriptor beat 0, descriptor beat 1 and the MPDU bytes.
Beat 1 [47:0] holds the retry PN with PN0 in [7:0]. It is read for kind 1 and ignored for
kind 0. MPDU byte 0 (the low byte of frame control) is in lane 0 of the third beat, and the
MPDU continues at 8 bytes a beat.

tlast belongs on the beat that carries byte length - 1, and that beat's tkeep must set
exactly lanes 0 to (length - 1) mod 8. tkeep of every other beat is not read. Lengths of 1
to 16,383 are accepted, and a length of 0 is not allowed.

.. list-table:: Length errors
   :header-rows: 1
   :widths: 30 56 14

   * - Input
     - Handling
     - Code
   * - tlast early (on an earlier beat, a descriptor beat included)
     - The MPDU is padded with zero bytes to its length and aborted. On the tlast beat only
       the lanes below the lowest lane with tkeep clear are received. A descriptor beat is
       read whole. A missing beat 1 reads as zero.
     - 0x20
   * - tlast late (the beat with byte length - 1 has no tlast)
     - Bytes past the length are discarded through the beat with tlast, and the MPDU is
       aborted
     - 0x21
   * - tlast on the right beat, tkeep wrong
     - All bytes are kept and the MPDU is aborted
     - 0x22

Padding bytes count as zero bytes wherever the header is examined.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet (kind 2) uses the slot field of beat 0 and the opcode in [35:32].
tkeep is not read.

.. list-table::
   :header-rows: 1
   :widths: 10 16 20 34 20

   * - Opcode
     - Name
     - Beats
     - Beat 1
     - Beats 2 and on
   * - 0
     - No-op
     - 1
     -
     -
   * - 1
     - Key install
     - 4 (GCMP-128) or 6 (GCMP-256)
     - [0] cipher (0 GCMP-128, 1 GCMP-256), [2:1] key ID
     - Key bytes, key byte 0 in lane 0 of beat 2
   * - 2
     - PN set
     - 2
     - [47:0] PN
     -
   * - 3
     - Key delete
     - 1
     -
     -
   * - 4
     - Slot read
     - 1
     -
     -

A configuration packet whose tlast is not on the beat the table gives, early or late, has
no effect. Its beats are discarded through tlast and status 0x32 is sent. A packet with an
unknown opcode is discarded through tlast with status 0x31, and a packet of kind 3 is
discarded through tlast with status 0x30.

Configuration effects
---------------------

- Key install. Once every earlier MPDU has had all its AES blocks computed, the slot's
  round keys and H = E_K(0^128) are replaced, its PN counter is set to 0, its key ID and
  cipher are stored and the slot becomes valid. Later packets wait until this is done.
  s_axis_tready can take one more beat, the first of the next packet, before it falls.
- PN set. The slot's PN counter takes the value, so the next new MPDU of the slot gets
  value + 1. The valid flag, key ID and cipher are unchanged. A value below the last PN
  used makes the block use PNs again, and the block does not check for it.
- Key delete. The slot becomes invalid, and later MPDUs of the slot are dropped (0x10). The
  counter, key ID and cipher are kept, and the round keys are not erased.
- Slot read. A status packet (0x01) reports the slot's PN counter, key ID, cipher and valid
  flag as they stand after every earlier packet.
- No-op. Nothing.

PN assignment
-------------

Each slot has a 48-bit counter holding the last PN used. A new MPDU on a valid slot gets
PN = counter + 1, and the counter takes that value. A new MPDU whose counter is already
2^48 - 1 is dropped (0x11) and the counter stays. A retry MPDU uses the PN of its descriptor
beat 1 and leaves the counter unchanged. PNs are assigned in stream order, so new MPDUs of
one slot get strictly increasing PNs in arrival order, back to back included.

An MPDU is checked for drops in this order: header (0x12), slot valid (0x10), PN exhaustion
(0x11, new MPDUs only).

MAC header and AAD
------------------

Frame control is bytes 0 and 1. Byte 0 holds type [3:2] and subtype [7:4]. Byte 1 holds
ToDS [0], FromDS [1], Retry [3], PwrMgt [4], MoreData [5], Protected [6] and Order [7]. A
data frame is QoS when subtype bit 3 (byte 0 bit 7) is set.

.. list-table:: Header length
   :header-rows: 1
   :widths: 20 80

   * - Type
     - Length in bytes
   * - 2 (data)
     - 24, plus 6 if ToDS and FromDS (A4), plus 2 if QoS (QC), plus 4 if QoS and Order (HT
       control)
   * - 0 (management)
     - 24, plus 4 if Order
   * - 1 or 3
     - Dropped (0x12)

An MPDU whose length is below its header length, or below 24, is dropped (0x12).

The output MAC header is the input header with byte 1 bit 6 (Protected) set. Every other
byte is unchanged, except padding in an aborted MPDU.

.. list-table:: GCMP header, 8 bytes right after the MAC header
   :header-rows: 1
   :widths: 12 12 12 28 12 12 12

   * - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6, 7
   * - PN0
     - PN1
     - 0x00
     - 0x20 | (key ID << 6)
     - PN2
     - PN3
     - PN4, PN5

The nonce is 12 bytes, A2 (MPDU bytes 10 to 15 in order) followed by PN5, PN4, PN3, PN2,
PN1 and PN0. J0 is the nonce followed by 00 00 00 01. Encryption and tag follow GCM (NIST
SP 800-38D) with a 96-bit IV, AES-128 for GCMP-128 and AES-256 for GCMP-256. The
ciphertext is the payload XOR E_K(inc32(J0)), E_K(inc32^2(J0)) and so on, the MIC is
GHASH_H(AAD, C) XOR E_K(J0) (16 bytes) and H = E_K(0^128).

.. list-table:: AAD, 22 to 30 bytes, in this order
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Content
   * - FC
     - Byte 0 with bits 4 to 6 cleared in a data frame. Byte 1 with Retry, PwrMgt and
       MoreData cleared, Protected set, and Order cleared in a QoS data frame.
   * - A1, A2, A3
     - Bytes 4 to 21, unchanged
   * - SC
     - Byte 22 AND 0x0F, then a zero byte
   * - A4
     - Bytes 24 to 29, in a data frame with ToDS and FromDS
   * - QC
     - If QoS, the low byte AND 0x0F, then a zero byte

HT control is not in the AAD.

Egress MPDUs
------------

Every MPDU leaves as length + 24 bytes (8 GCMP header, 16 MIC), in input order, with output
byte 0 in lane 0 of its first beat. tkeep is all ones except on the MPDU's last beat, which
sets lanes 0 to (length - 1) mod 8. tlast marks the last beat.

- tuser[1] is set on the first beat of an MPDU whose descriptor has the first flag, and
  tuser[2] on the last beat of an MPDU whose descriptor has the last flag. A PPDU is open on
  m_axis from the first beat of an MPDU with the first flag to the last beat of an MPDU with
  the last flag. The block passes the flags on and does not check their sequence.
- A dropped MPDU (0x10, 0x11, 0x12, known once its header is parsed) is replaced by zero
  bytes of its full output length, with tuser[3] on its last beat and its first and last
  flags as in its descriptor. Its zero bytes can leave before its input has arrived, but its
  last beat waits for the input's last beat.
- An aborted MPDU (0x20, 0x21, 0x22) is sent with tuser[3] on its last beat. Every output
  byte that comes from a padding byte is zero, frame control included, and the 16 MIC bytes
  are zero. Every other byte is as for a good MPDU.

An MPDU gives at most one status event. A dropped MPDU whose tlast or tkeep is also wrong
reports only its drop code.

Status packets
--------------

A status packet is two beats, with tuser[0] set on both, tkeep 0xFF, tlast on beat 1 and
tuser[3:1] clear.

.. list-table:: Status beat 0
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [7:0]
     - Code
   * - [13:8]
     - Slot, from the descriptor
   * - [19:16]
     - TID for MPDU events, else 0
   * - [23:20]
     - Opcode (descriptor [35:32]) for configuration events (0x01, 0x30 to 0x32), else 0
   * - [31:24]
     - Lost count

.. list-table:: Status beat 1
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [47:0]
     - PN
   * - [49:48]
     - Key ID
   * - [50]
     - Cipher
   * - [51]
     - Slot valid

Every other bit is 0. Beat 1 is filled as follows.

- Slot read (0x01): the slot's counter, key ID, cipher and valid flag.
- MPDU events: the PN the MPDU was given, or 0 when it was dropped before PN assignment
  (0x10, 0x12), or the counter for 0x11. Key ID, cipher and valid are the slot's as they
  stand at the MPDU's place in the stream.
- Other configuration events (0x30, 0x31, 0x32): zero.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Event
   * - 0x01
     - Slot read
   * - 0x10
     - MPDU dropped, slot not valid
   * - 0x11
     - MPDU dropped, PN exhausted
   * - 0x12
     - MPDU dropped, header (frame type or length)
   * - 0x20
     - MPDU aborted, tlast early
   * - 0x21
     - MPDU aborted, tlast late
   * - 0x22
     - MPDU aborted, tkeep
   * - 0x30
     - Reserved packet kind
   * - 0x31
     - Unknown opcode
   * - 0x32
     - Configuration length

Events come from two sources. The front end raises drops and configuration events in
stream order, and the merge raises aborts in stream order as each aborted MPDU finishes.
Status packets of one source leave in the order of their events. The order between the two
sources is free, so an abort can be reported after the status of a later packet.

Up to 8 events wait in the block. An event that finds no room is counted, and the count of
events lost since the previous status packet was sent, saturating at 255, is carried by the
next status packet sent. Each lost event is counted exactly once. Once the block is idle,
the status packets sent and the sum of their lost counts therefore account for every event
except those lost after the last status packet was sent, as long as no count saturated.

Rates
-----

- Throughput. Long GCMP-256 MPDUs are encrypted at one 16-byte block per 7 cycles
  (20.57 Gbit/s at 1.125 GHz) with the framer ready every cycle.
- Rate buffer. A PPDU starts on m_axis once 512 of its bytes are in the rate buffer, once
  its last MPDU is complete there, or once 32 of its bytes are there and the payload of its
  last MPDU is being encrypted, whichever comes first. An MPDU without PPDU flags sent while
  no PPDU is open starts by the same rule, as a PPDU of its own. After that, m_axis_tvalid
  does not drop inside the PPDU as long as four conditions hold. For every t, the framer
  takes no more than 1.28 t + 8 bytes of the PPDU in the t cycles from its first beat
  (11.5 Gbit/s). The queue manager offers the PPDU's packets without gaps. No MPDU of the
  PPDU is longer than 11,454 bytes or has a late tlast. The PPDU's packets include at most
  one key install and at most 64 beats of other configuration packets, and no
  configuration packet with a wrong length, an unknown opcode or the reserved kind. A
  framer that pulls faster can see tvalid drop inside a PPDU.
- Tag latency. At most 20 cycles pass from the handshake of an MPDU's last beat on s_axis
  to the handshake of its last beat (the last MIC beat) on m_axis, under these conditions.
  The framer is ready every cycle. The block is otherwise idle, with no other MPDU in
  flight, and the egress buffer is empty. Its payload is offered at the engine's rate. The
  bound holds for every MPDU length with at least one payload byte, alone in its PPDU or
  the last of it.

The engine's rate is defined as follows. Let T be the cycle of the handshake of the beat
that holds MPDU byte 15 (the end of A2). The beat that holds the last byte of 16-byte
payload block p (p = 0, 1 and so on, the last block possibly partial) is offered no earlier
than cycle T + 6 + 2R + (R/U)(p + 1), with R = 14 and R/U = 7 for GCMP-256 and R = 10 and
R/U = 5 for GCMP-128. Earlier beats of the MPDU are offered as soon as the block takes them.
The bench also reports, without a bound, the latency with the whole MPDU offered back to
back.

Reset
-----

The minimum rst_n low time is 16 cycles of clk. An edge of clk counts as one at which rst_n
is low when rst_n is low a setup time before it.

- No handshake completes on either port at or after the fourth rising edge of clk at which
  rst_n is low, until the reset ends.
- After rst_n rises, s_axis_tready and m_axis_tvalid stay low for at least 3 and at most
  12 cycles. Then the block works from its reset state.
- In the reset state every key slot is invalid, every buffer is empty, no PPDU is open, no
  status waits and the lost count is 0. Each slot's PN counter, key ID and cipher are
  unspecified until a key install (a PN set gives a known counter only).
- After reset the ingress discards every beat up to and including the first beat with
  tlast. The queue manager therefore sends a one-beat no-op (tlast on its only beat) before
  anything else. If it was in the middle of a packet, the rest of that packet is discarded
  instead and the no-op is parsed.
- A PPDU that a reset cut short is incomplete on m_axis, with no beat carrying tuser[2].
  The framer must discard it.

scan_mode = 1 holds the internal reset inactive.

Where requests meet
-------------------

Packets act in stream order wherever they share a slot, so the outcome of two requests on
one resource is set by their order on s_axis. An MPDU is in flight from its descriptor's
handshake to the handshake of its last beat on m_axis. "Ahead" means earlier in the stream
and "behind" means later.

Two MPDUs of one slot back to back
   The second new MPDU gets the first one's PN + 1, whatever the gap between them on
   s_axis, including none. A retry between them does not move the counter. Two MPDUs of
   different slots back to back are each encrypted and tagged with their own slot's key
   and H.

PN set against MPDUs of that slot in flight
   MPDUs ahead keep the PNs they were given, even if they are still being encrypted. New
   MPDUs behind count from the value set.

Key install against MPDUs of that slot in flight
   MPDUs ahead are encrypted and tagged in full with the old key, and carry the old key ID
   in their GCMP header and their PNs from the old counter. New MPDUs behind use the new
   key, key ID and cipher, with PNs from 1. An install over a deleted slot makes it valid
   again.

Key delete against MPDUs of that slot in flight
   MPDUs ahead are sent normally with the slot's key. MPDUs behind, retries included, are
   dropped until a key install.

Slot read against MPDUs of that slot in flight
   The counter reported includes the PN of every MPDU ahead, even one still being
   encrypted, and of no MPDU behind. The status packet's place on m_axis against those
   MPDUs is free within the rule for status packets and PPDUs.

Status packets against PPDUs
   A status packet never leaves while a PPDU is open on m_axis. Between PPDUs its order
   against MPDUs is free, including MPDUs that came earlier in the stream than its event.
   An MPDU without a PPDU flag sent while no PPDU is open does not hold status packets
   back. A PPDU whose last MPDU never arrives holds every status packet back, and events
   beyond the eight waiting ones are counted.

Two status events in one cycle
   Only the two sources can meet, a front-end event and a merge event. If two entries are
   free both are queued, in a free order. If one entry is free one of them is queued and
   the other counted, and which one is free. If none is free both are counted.
