TXSEC specification
===================

TXSEC encrypts every MPDU that one radio of the access point transmits. MPDUs arrive from
the transmit queue manager on a 64-bit AXI4-Stream with a two-beat descriptor, are encrypted
with GCMP-128 or GCMP-256, and leave on a second 64-bit stream to the framer with the 8-byte
GCMP header after the MAC header and the 16-byte MIC after the payload. Keys, packet numbers
and slot queries travel in band as configuration packets, and status packets go back out on
the egress stream. One clock (clk, 1.125 GHz, 888.9 ps) runs the block, which is built flat
in ASAP7 as the single level ``txsec``.

The block is sized for a four-stream 320 MHz radio with an 11.5 Gbit/s PHY peak. Everything
seen at the ports is specified in *TXSEC interface*, and this document gives the design and
derives its sizes and margins. Every figure that rests on the macros' typical-only views is
an estimate until the first routed design, and bench figures are measured on the RTL.

Data flow
---------

Packets move west to east through five stages in arrival order. Nothing in the block
reorders MPDUs.

1. Ingress. A skid buffer takes beats from the queue manager. The descriptor and the MAC
   header are parsed as they pass, and every MPDU is written to the ingress FIFO at exactly
   the length its descriptor gives. An early tlast is padded with zero bytes and a late one
   is cut, so MPDU boundaries in the FIFO follow from the lengths alone. Beside the FIFO the
   ingress pushes one end record per MPDU, with the number of bytes really received and the
   length error if there was one.
2. Job set-up. Once byte 15 (the end of A2) has been parsed, the PN unit assigns the PN and
   a job enters the two-entry job queue. A job holds the slot, cipher, key ID, PN, A2, the
   lengths, the PPDU flags and the drop code if the MPDU is dropped.
3. AES core. The core encrypts J0 first and then the counter blocks, injected evenly at one
   block per R/U cycles (R rounds, U round units), into the eight-entry keystream buffer.
4. Merge and GHASH. The merge reads the FIFO, sends the MAC header with the Protected bit
   set, builds the AAD from the same header words, inserts the GCMP header, XORs the payload
   with the keystream at its byte offset, feeds AAD and ciphertext blocks to GHASH, and
   appends the MIC after the last payload byte.
5. Egress. The rate buffer holds the output and starts each PPDU by the start rule. Status
   packets are sent only between PPDUs.

Configuration packets act in stream order. A key install waits until every earlier MPDU has
had all its AES blocks computed, writes the round keys, computes H = E_K(0) through the ring
and then releases the stream. A PN set, a key delete and a slot read pass through the PN
pipeline like an MPDU. Status packets are built from the PN store, the slot flags, the job
records and the descriptor fields only, so no path exists from key material to the egress
stream.

Errors
~~~~~~

Errors known when the header has been parsed (slot not valid, PN exhausted, bad frame type
or length) drop the MPDU. The merge sends zero bytes of its full output length without
waiting for the FIFO and pops the MPDU's words as they come, with the abort bit on the last
beat and its PPDU flags kept. The PPDU therefore keeps its length, its start and its end,
and a drop never shortens a PPDU that has already started.

A length error is known only when the input ends, after part of the MPDU may have left. Such
an MPDU is aborted. It is sent at full length with the abort bit on its last beat, every
output byte that comes from a padding byte is zero and the MIC is zero. An encrypted padding
byte would be the keystream itself, and a retry of the MPDU reuses its PN, so that keystream
would later protect real bytes. For the same reason we never send a tag over bytes the queue
manager did not supply, because the retry's tag would share its nonce. The merge learns of
the error from the end record, which is pushed before any padding word is written, so it is
visible before the first padding byte is read.

Units
-----

Every unit belongs to one shift group (see `Shift groups and chains`_). The ingress FIFO and
the end-record queue are written in group 3 and read in group 0. The key expander, part of
the job nonce and part of the keystream data sit outside their unit's group to balance the
groups (see `Group balance`_).

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 62

   * - Unit
     - Instance
     - Group
     - Function and main structure
   * - Ingress
     - u_ingress
     - 3
     - Input skid, descriptor and header parsing (frame control, header length, A2), pad and
       cut to the descriptor length, end records, discard after reset
   * - Ingress FIFO
     - u_in_fifo
     - 3, 0
     - 256 x 64 bits in two 128x64 register files (even and odd words) whose outputs form the
       two-word first-word-fall-through store, end-record queue of four in flops
   * - PN unit
     - u_pn
     - 3
     - 64x64 PN store holding the next PN, 3:1 read mux (write stage, bypass register,
       store), registered write-back, slot valid bits in flops
   * - Configuration
     - u_config
     - 3
     - Opcode decode, key capture (256 bits), install handshake, PN set, delete, slot read
   * - Job queue
     - u_job_queue
     - 3
     - Two job records, an AES side and a merge side, an entry freed once both have passed
       it
   * - AES core
     - u_aes
     - 2, 3
     - Ring of two round units, a countdown per ring position, injection, rk0 and H per job
       entry, four 256x128 round-key banks, and in group 3 the key expander with four
       S-boxes and the late nonce bits
   * - Keystream buffer
     - u_ks_buffer
     - 1, 2, 0
     - Eight 128-bit entries written by index, read in index order from one-hot head flops,
       data bits split over three groups
   * - GHASH
     - u_ghash
     - 1
     - 128x32-bit digit-serial multiplier, four cycles a block, H-squared form
   * - Merge
     - u_merge
     - 0
     - MAC header, AAD, GCMP header, keystream XOR, block alignment, MIC, zero fill
   * - Status queue
     - u_status
     - 0
     - Eight entries, a push port each for the front end and the merge, lost count
   * - Egress
     - u_egress
     - 0
     - Rate buffer of 512 x 64 bits in four 128x64 register files, start rule, abort flags
       of 32 MPDUs, two output slots behind a two-entry buffer

Ingress FIFO
~~~~~~~~~~~~

Words alternate between the even and the odd register file. The read side keeps at most two
words issued ahead of its head, each held on its own macro's output, so the two macro outputs
act as the two-word first-word-fall-through store. The head word comes straight from a macro
and a pop reaches no read enable through logic. A word is readable 3 cycles after its input
handshake.

The read pointer goes back to the write side through relays in groups 1 and 2 and lands in a
group 3 flop, so the write side sees freed space three cycles late. Its space flag is
registered one word short, so a write in the same cycle cannot overrun it.

PN unit
~~~~~~~

The PN store holds one word per slot.

.. list-table:: PN store word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [48:0]
     - next, the PN the slot's next new MPDU gets. Bit 48 is set once the counter is
       exhausted (2^48 - 1 used).
   * - [50:49]
     - Key ID
   * - [51]
     - Cipher
   * - [63:52]
     - Zero

Every request (new, retry and reserved-kind MPDUs, PN set, key install, key delete, slot read
and the status of a malformed configuration packet) passes three stages in stream order. The
store is read at issue. In the execute stage a 3:1 mux picks the newest copy of the word, the
PN is assigned and the drop checks are made. The write stage holds the counter (the assigned
PN, the PN set value or 0 for an install) with the key ID and cipher, and the store takes
counter + 1, computed from those flops, one edge later. A new MPDU gets next. An exhausted
slot drops it (0x11) and writes its all-ones counter back unchanged. A slot read reports
next - 1, subtracted after the status register and away from the store read.

The increment's carry is a prefix network of six AND levels, since the sum is forwarded to a
request right behind in the same cycle. Its AND gates are kit cells instantiated in the RTL,
which synthesis keeps as they are. Left to logic mapping, the network became a ripple of
twelve OR5 cells, about 560 ps at SS, and run 13 missed setup by 32.5 ps behind it. With the
cells kept, the path from the counter to the job records reads +191 ps at SS after placement
with an ideal clock (run 14).

Two requests of one slot can follow each other on consecutive cycles, so the mux has three
inputs.

- Write stage. The request ahead is one cycle older and its word has not yet been written.
- Bypass register. The request two ahead writes the store at the edge that samples the
  read, and the macro then returns the old word, so the written word is kept one more cycle
  in this register.
- Store, in every other case.

Both hits are decided at issue by comparing slots, so only the mux follows the macro read.
The MPDU and configuration request ports never fire in one cycle, because configuration
requests are made only while the ingress is parked on a configuration packet.

The slot valid flags are flops, so reset clears every slot without touching the macro. A
request samples its flag at issue with the execute stage's install or delete forwarded, and
the flag changes at the end of that execute cycle.

Models
~~~~~~

Two Murphi models cover the front end, run by ``make model``. Each also runs with
a protection removed, and those runs must fail, so a model that checks nothing cannot pass.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Run
     - Contents
     - Result
   * - pn-pipeline
     - The PN pipeline cycle by cycle: read at issue, hits decided at issue, write-stage
       forward, bypass register, store read before write at one edge, requests on
       consecutive cycles
     - No error, about 5.2 million states, 154 s
   * - pn-no-forward
     - The same without the write-stage forward
     - Fails, slot read does not return the counter
   * - pn-no-bypass
     - No forward and no bypass, requests two cycles apart
     - Fails, slot read does not return the counter
   * - messages
     - Front end, job queue, AES core, key install and merge as atomic messages
     - No error
   * - messages-stale-idle
     - The same with an idle report taken without waiting for the last job push
     - Fails, install starts with a job still on the AES side

The PN pipeline model checks every request against a reference kept in stream order. A new
MPDU gets the counter + 1, PNs of one key strictly increase, exhaustion drops happen in
stream order, a PN set keeps the key ID and cipher, a retry and a slot read see the key ID
and cipher of the latest install, and a slot read returns the counter and valid flag as they
stand. The message model checks that the round keys and H a job uses belong to the install
ahead of it in the stream, that an install never starts while a job is on the AES side, and
that jobs stay in order.

The models give these rules, which the RTL follows.

- The bypass register alone is not enough for requests on consecutive cycles (a PN set
  followed at once by a slot read), so the write stage is forwarded too.
- A PN set rewrites the whole word and keeps the key ID and cipher.
- The slot valid flags are read and written in one stage.
- An idle report from the AES core counts only if it was made after the last job push, so
  the configuration unit waits 4 cycles after its last push (see `Key install`_).
- A PN set to a value below the last PN used lets the block reuse PNs. The block does not
  check for it, and keeping PNs unique is the queue manager's duty.

What each model leaves out:

- PN pipeline. Two slots, PNs 0 to 3 and two key generations standing for key ID and
  cipher. One request port, at most one request a cycle. No header drops (0x12), no retry PN
  values, no status codes, and the slot read is checked on the stored word, not after the
  subtraction. The flags are read in the execute stage rather than at issue with a forward.
  Nothing downstream of the PN result.
- Messages. No cycle timing, so crossings and relays appear only as interleavings. The
  counter is updated atomically (the PN pipeline is the other model's subject). Two slots,
  two job entries, PNs 0 to 3 and one retry PN. A dropped job passes the AES side before the
  merge sends it, so a merge that finishes a dropped job before the AES core takes it, and
  the job queue's free rule for that case, are not covered. No ring, keystream buffer, GHASH
  or status queue.

AES core
--------

Each round unit has two pipeline stages. Stage A is SubBytes and ShiftRows. Stage B is
MixColumns (bypassed in the last round) and AddRoundKey with the round key read from a bank.
The S-box is the depth-16 circuit of Boyar and Peralta, and stage A has no slack for its last
XOR. Stage A therefore ends one XOR short and stage B registers two halves of each byte,
S(x) = a xor b xor 0x63, which it combines before MixColumns. Stage B holds 256 state flops
for that reason.

The two units form a ring of four stages with four blocks in flight. A block enters unit 0
already whitened with rk0, makes R trips through a round unit and leaves after round R at
unit 1. With U = 2 unit 0 runs the odd rounds and unit 1 the even ones, and both R = 10 and
R = 14 end in unit 1.

Bank schedule
~~~~~~~~~~~~~

A slot's round keys are entries 0 to 14, and H is entry 15. Entry r lies in bank r mod 4 at
address {slot, r[3:2]}, so each bank is one 256x128 macro holding four entries of each of 64
slots.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - Bank
     - Entries
     - Read by
     - Rounds
   * - 0
     - 0, 4, 8, 12
     - unit 1, job fetch
     - 4, 8, 12, and rk0 once per job
   * - 1
     - 1, 5, 9, 13
     - unit 0
     - 1, 5, 9, 13
   * - 2
     - 2, 6, 10, 14
     - unit 1
     - 2, 6, 10, 14
   * - 3
     - 3, 7, 11, 15
     - unit 0, job fetch
     - 3, 7, 11, and H once per job

Each bank is read by one unit only, and a unit has one stage B, so no bank is asked for two
words in one cycle. The address is computed in stage A and sampled by the macro at the start
of stage B. The stage B path is then the macro's clock-to-output (0.218 ns typical, 0.240 ns
with the 10% derate) plus wire, MixColumns and one XOR, which is why the banks stand right
beside their units.

rk0 and H are read once per job into registers that travel with it. Bank 0 is busy in stage
B for rounds 4, 8 and 12 only, and bank 3 for rounds 3, 7 and 11, so with four blocks in
flight each bank is free in more than half of the cycles and the fetch waits a few cycles at
most. The fetch starts as soon as a job appears on the AES side, before the core takes it.
Two jobs can be in flight, so there are two rk0 and two H registers, one per job entry, and
an MPDU is never hashed with the following MPDU's H.

Injection and the keystream buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring has four positions, one for each value of the cycle number mod 4. A block holds its
position for 2R cycles, and each position has a countdown, loaded at injection (27 for
AES-256, 19 for AES-128) and free again at 0. The injector sends J0 first and then inc32
counters.

- A job starts, with J0, only when its first four blocks, R/U cycles apart, will each find
  a free position, and a keystream credit, rk0 and H are ready. Otherwise the blocks of the
  previous job would push its schedule off the R/U grid for good.
- Each later block goes exactly R/U cycles (7 for AES-256, 5 for AES-128) after the
  previous one. A block that finds no credit waits a multiple of 4 cycles, which keeps it on
  its grid position.

J0 is formed straight from the job record. The counter blocks take the nonce (A2 and PN)
from registers loaded when the job starts, except for its low NONCE_LATE_BITS, which are held
on group 3's clock (see `Group balance`_). Those are loaded two cycles after the start, from
the record that the job queue still shows until it has seen job_aes_take. The first counter
block goes R/U cycles after J0, at least 5, so the late bits are in place in time, and an
assertion checks that no counter block follows a start within two cycles.

With credits available, the blocks of one job therefore leave the ring exactly R/U cycles
apart, and keystream block k leaves 2R + (R/U)k cycles after J0 enters. That is the schedule
that defines payload at the engine's rate.

A GCMP-128 job cannot start within eight cycles of a GCMP-256 injection, because that
block's position still counts 20 or more. A GCMP-128 block thus never overtakes a GCMP-256
block, and blocks leave the ring in index order. Each block still takes its keystream-buffer
index as a credit at injection and writes that entry when it leaves, which guards the order
a second time. The merge reads in index order. The first entry of each job is E_K(J0), which
the merge keeps aside as the tag mask.

The core takes jobs in entry order. It keeps the entry it expects next (expected_entry,
toggled at each take), and a job on the AES side counts only when its entry matches. A
dropped job is taken without AES work.

The keystream buffer keeps its head and head + 1 as one-hot flops. The read muxes start from
those flops, and the sampled pop only picks between their two outputs.

Round units
~~~~~~~~~~~

U stays 2. It meets the rate (see `Throughput`_), and placement already gives about 46,000
cells (see `Sign-off`_). A third round unit would add about 16 S-boxes, a pair of ring
stages and its bank ports, several thousand cells, and with the clock tree, repair and hold
buffers still to come it would move the count further from the planned 50,000. With U = 3
the entry points would also rotate, because 14 is not a multiple of 3, and the bank mapping
above would no longer be free of conflicts.

Key install
~~~~~~~~~~~

The configuration unit holds the install's last beat until the install is done. One more
beat, the first of the next packet, is taken into the ingress skid buffer before
s_axis_tready falls. With the AES core idle, tready then stays low for 47 cycles with
GCMP-128 or 63 with GCMP-256, and that packet acts after the install. A job push reaches the
AES core's idle flag and its landing flop in group 3 in three cycles, so an idle report
counts only from the fourth cycle after the last push. The configuration unit then waits for
aes_idle (no job waiting, no job in flight, ring empty, no install). The key expander writes
one round key every two cycles into the banks, because its S-box output is registered before
the next key is formed. It registers the S-box two XOR levels before the output, 17 values a
byte, and the key step finishes those levels and the XOR with 0x63. The expander runs on
group 3's clock, fed from the configuration unit in group 3, and writes the banks in group 2,
so both paths run forward. The ring computes E_K(0) with the new keys and writes it as entry
15, and kx_done releases the stream. The PN store word is written through the PN pipeline with
counter 0, the new key ID and the cipher, and the slot becomes valid.

GHASH
-----

The multiplier folds one 32-bit digit of the operand into the 128-bit accumulator every
cycle, Z <= Z x^32 xor (digit H) mod the GCM polynomial. This step is one cycle and cannot be
pipelined, because the tag bound leaves no room. The multiplicand (128 bits) fans out to the
whole partial-product array, so it is registered next to the array and the array is placed
compact.

The digit fans out to the whole array as well, so it is formed a cycle ahead wherever it
can be. For a low half the top of Y XOR that half is registered the cycle before, and Y
alone is registered for the steps without a message. A high half can follow a block end,
where Y is the product itself, so it is XORed with Y in its own cycle. The digit is thus
one AND-OR of three terms, two of them a single XOR, ahead of the multiplier, and the step
stays one cycle.

We use the H-squared form for the last block,

   S = (Y_{n-1} xor C_n) H^2 xor L H,

so the length block is off the critical path. H^2 and L H are computed per job on the same
multiplier while the header and payload stream in. A job with n ciphertext blocks takes two
AAD blocks, n - 1 chained blocks, the last block, H^2 and L H, which is n + 4
multiplications or 4(n + 4) cycles.

The AES core needs 7(n + 1) cycles for the same GCMP-256 job and 5(n + 1) for GCMP-128, and a
job takes the larger of the two. GHASH therefore sets the rate for GCMP-256 payloads of up to
three blocks and for GCMP-128 payloads of up to ten. Those MPDUs carry more header and MIC
bytes per cycle than long ones, so the PHY margin holds in both cases (see
`Sizes and margins`_).

Tag latency
-----------

The bound is 20 cycles from the last payload beat accepted on s_axis to the last MIC beat
sent on m_axis, with payload offered at the engine's rate as *TXSEC interface* defines it.
The worst case is a last input beat that holds the end of two payload blocks, for example a
26-byte QoS data header with a 963-byte payload, where block n - 1 ends in lane 1 and the
partial block n in lane 4 of the same beat. Both blocks then pass through the multiplier
after the last beat.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Input skid, ingress FIFO write and read
     - 3
   * - Keystream XOR and block alignment
     - 1
   * - Two blocks in the multiplier, the first with H and the second with H^2
     - 8
   * - S = product xor L H, tag XOR with E_K(J0) and merge
     - 1
   * - Egress FIFO write and read, output slot
     - 3
   * - Three MIC beats, when the MPDU does not end on an 8-byte boundary
     - 3
   * - Total
     - 19

With one block end in the last beat the multiplier needs four cycles and the total is 15.
Without the H-squared form the two blocks and the length block would take 12 cycles and the
total would be 23.

The merge is in group 0 and GHASH in group 1, so the ciphertext reaches the multiplier over
a backward crossing, which must go flop to flop with no logic between. The budget above has
no cycle for that crossing. The keystream XOR is fed from group 0, so its output register is
a group 0 flop, and GHASH's input register in group 1 takes the word one cycle later.
Counted that way the estimate is 20 cycles, exactly the bound. The latency run measures the
real figure (see `Sign-off`_), and the RTL must not add any other stage on this path.

The ring takes 2R cycles per block and starts only after the header, so a payload offered
right behind its header waits for keystream, about 46 cycles for a GCMP-256 MPDU with a
64-byte payload. The bench reports that figure without a bound, and it grows with the
payload (see `Sign-off`_). The latency run offers MPDUs of about 1,000 bytes and short ones
with a 26-byte header and 1 to 760 payload bytes, each alone in its PPDU, at the engine's
rate.

Egress and the rate buffer
--------------------------

The rate buffer is a FIFO of 512 x 64 bits in four register files, with one control word
ahead of each MPDU. The control word holds the number of data words, the last beat's tkeep
and byte count, the PPDU flags and whether the MPDU closes a PPDU, and the output stage
rebuilds tkeep, tlast and tuser from it. An MPDU's first beat writes its control word and its
first data word in the same cycle, into two of the four macros. The abort bit is known only
at an MPDU's last beat, so it is kept apart in a side queue of 32 flags, one per MPDU in the
buffer, and the buffer takes no new MPDU while it holds 32. Status packets do not enter the
buffer. The output stage takes their two beats from the status queue between PPDUs.

The output stage is a pair of output slots next to the m_axis pins, behind a two-entry
buffer. A read select names the slot on the ports, and m_axis_tvalid is high while the slot
count is not zero. A slot is filled from the buffer's head, or from the pushed beat when the
buffer is empty, whenever the slot count is below two, and that decision rests on registered
state alone. An empty slot follows the fill beat, so the control outputs are known while
m_axis_tvalid is low after reset. The stage holds at most three beats, which keeps one beat
a cycle flowing while the read decided one cycle earlier is still in the macro's output
register. The macro read enable depends on the stage's registered occupancy, so no path runs
from tready to a macro pin.

m_axis_tready arrives 578 ps into the 888.9 ps cycle and leaves 311 ps inside the block. It
moves only the slot count and the read select. Their next states with and without a pop are
formed from registered state, and tready chooses between them in one AO22 cell a flop
(txsec_ready_select), which the RTL instantiates so that synthesis cannot fold tready into
deeper logic. The read select is held in eight copies of each polarity, and each copy drives
the AND-OR gates of ten output bits, so an output bit is one gate from its slot registers and
its select copy. A copy of the occupancy (output_valid) drives m_axis_tvalid, so the port
sees one flop and the port-open gate. The design has 19 flops behind tready.

.. list-table:: Output stage timing paths
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Cells after the launch
     - Run
   * - tready to the stage flops, one output register (run 12)
     - input buffer, enable gate, six repair buffers, data select
     - -53.4 ps at SS, 82 endpoints
   * - tready to the stage flops, two slots, synthesised select (run 13, first placement)
     - input buffer, AND2, buffer, three gates of the count adder
     - +8.2 ps at SS, ideal clocks
   * - Slot select to m_axis_tdata, one select flop (run 13, first placement)
     - two buffers for 77 loads, NOR2, AO21, buffer, output buffer
     - -20.1 ps at SS, ideal clocks

Start rule and underrun
~~~~~~~~~~~~~~~~~~~~~~~

A PPDU starts on m_axis once 512 of its bytes are in the rate buffer, once its last MPDU is
complete there, or once its last MPDU is being written, that MPDU's first payload word has
taken its keystream and 32 bytes wait, whichever comes first. The merge flags the keystream
(eg_streaming) from that word until its next job. The third way lets a short PPDU start
before its MIC, so that it meets the tag latency bound. From then on m_axis_tvalid does not drop inside the
PPDU, provided the framer pulls no faster than the PHY (1.28 bytes a cycle, counted from the
PPDU's first beat), the queue manager offers the PPDU's packets without gaps, and the
PPDU's packets include at most one key install, at most 64 beats of other configuration
packets and no configuration packet with a wrong length, an unknown opcode or the reserved
kind. The argument runs as follows.

- While the engine runs, it writes the buffer faster than the framer drains it. Long
  GCMP-256 MPDUs give 16 bytes per 7 cycles (2.29 bytes a cycle). The slowest stream is
  one of GCMP-256 MPDUs with a 24-byte header and no payload, at about 1.9 bytes a cycle
  (see `Job queue`_).
- The buffer can lose bytes only while the engine stalls, at 1.28 bytes a cycle at most.
  512 bytes cover a stall of 400 cycles.
- Inside a PPDU the longest stall is the one key install allowed between two of its MPDUs,
  about 110 cycles (table below), which costs about 141 bytes. The threshold leaves a margin
  of more than three.
- Dropped MPDUs are sent as zeros without AES work, so they never stall the output. PN set,
  key delete, slot read and no-op take one ingress cycle a beat, so the 64 beats allowed
  cost about 82 bytes more, and the margin stays above two.
- A PPDU started by the third way has every earlier MPDU complete in the buffer, so no
  install or configuration packet can fall inside what is left of it. The ring injects one
  block of the last MPDU every R/U cycles from then on, faster than the PHY drains, and the
  tag follows the last payload word within about 12 cycles (`Tag latency`_). At 1.28 bytes a
  cycle those cycles take about 16 bytes, so with the framer's allowance of 8 bytes at the
  first beat, 8 of the 32 bytes are left.
- The buffer holds 4 KB and up to 32 MPDUs of at least 25 output bytes each, so 512 bytes
  are always reached, even with one control word per short MPDU, and a PPDU shorter than
  512 bytes starts once it is complete.

.. list-table:: Output stall caused by a key install inside a PPDU (estimate)
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Round keys, one every two cycles (AES-256)
     - 30
   * - H through the ring and write of entry 15
     - 30
   * - kx_done to group 3, stream released
     - 2
   * - Next descriptor and header up to byte 15, job push
     - 6
   * - Job to the AES side, rk0 fetch, J0 injection
     - 5
   * - First counter block, 7 cycles behind J0, through the ring
     - 35
   * - Merge XOR and rate-buffer write
     - 2
   * - Total
     - 110

The ring drains the earlier MPDUs' blocks before the install starts, while the merge is
still sending those MPDUs, so that wait does not stall the output.

The guarantee does not cover a PPDU that contains a late tlast, or a configuration packet with
a wrong length, an unknown opcode or the reserved kind, because the ingress discards the
extra beats one a cycle and the stall grows with the error. It is stated for MPDU lengths
up to 11,454 bytes, the largest MPDU of the standard.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 28 6 14 26 8

   * - Macro
     - Instances
     - Count
     - Size (um)
     - Use and organisation
     - mW
   * - fakeram_256x128
     - u_aes.u_bank0.u_ram to u_aes.u_bank3.u_ram
     - 4
     - 16.72 x 84.0
     - Round-key banks, 64 slots x 4 entries each
     - 2.5
   * - fakeregfile_64x64
     - u_pn.u_store.u_rf
     - 1
     - 8.36 x 28.0
     - PN store, one word per slot (next PN, key ID, cipher)
     - 1.2
   * - fakeregfile_128x64
     - u_in_fifo.u_ram_even.u_rf, u_in_fifo.u_ram_odd.u_rf
     - 2
     - 8.36 x 33.6
     - Ingress FIFO, 256 x 64, even and odd words
     - 1.2
   * - fakeregfile_128x64
     - u_egress.g_bank[0].u_ram.u_rf to u_egress.g_bank[3].u_ram.u_rf
     - 4
     - 8.36 x 33.6
     - Rate buffer, 512 x 64 with a control word per packet
     - 1.2

The macros cover 7,537 um2 and draw 18.4 mW (estimate). Both ports of every two-clock
macro run on clk in functional mode, so the block has no functional clock-domain crossing.
The ingress FIFO's write port takes group 3's clock and its read port group 0's clock in
shift. The register files' write masks are tied to whole words in the wrappers, which
removes 448 macro inputs from hold repair. The shipped register-file models have the wrong
ports, so the project keeps its own models. Every macro sits behind a wrapper.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 40 14 24

   * - Clock
     - Source
     - Period
     - Modes
   * - clk
     - port, south edge
     - 0.8889 ns
     - func, capture
   * - scan_clk
     - port, south edge, asynchronous to clk
     - 5.0 ns
     - shift
   * - shift_clk0 to shift_clk3
     - scan_clk at tap g of the shared delay line, through group g's clock mux
     - 5.0 ns
     - shift

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - scan_mode
     - scan_en
     - Clock at the flops
   * - func
     - 0
     - 0
     - clk
   * - shift
     - 1
     - 1
     - shift_clk0 to shift_clk3, staggered by group
   * - capture
     - 1
     - 0
     - clk

Each group has its own clock mux (u_clk_mux0 to u_clk_mux3), which selects the delayed
scan_clk when scan_mode and scan_en are both 1. Register clock gating uses a wrapper around
ICGx1 with its SE pin on scan_shift (scan_en, or the secure entry's clear). The SoC test controller stops both clocks while scan_en
changes. The flow's shift constraints hold the four mux select pins by case analysis and
leave scan_en free, because OpenSTA passes no edge through an ICG whose SE is held at 1 and
would leave the gated flops untimed. The sign-off shift mode holds scan_en at 1.

Because the controller changes scan_en only with both clocks stopped, the flow's shift
constraints time it as settled at its 40% budget, early and late. With an early arrival of
zero, hold repair would have to delay the whole scan_en tree by the stagger of group 3
(up to 1.65 ns at FF on run 8). A stage of its own after clock tree synthesis reads these
constraints, builds the scan_en buffer tree and repairs hold between the groups. The
functional stages read the functional constraints only.

Clock network
~~~~~~~~~~~~~

The clk port drives the four group muxes at the middle of the south edge through one
buffer. Run 15 had the port drive them directly, and sign-off's electrical check refuses a
port that meets logic with no buffer or pad between, so the tree stage keeps one buffer
there. The scan_clk port gets one buffer too, ahead of group 0's mux and the delay line's
first cell, so that every group's shift clock passes it and the stagger holds. The tree
stage takes each mux from the RTL's AO22x1 (RVT) to AO22x2 (SLVT): run 15's
clock path by stage gave the mux 38.3 ps at SS, and into a BUFx12 at SS the kit's tables give
47.2 ps for the AO22x1 against 24.8 ps for the AO22x2. Each mux drives an SLVT BUFx12
beside it, and the trunk from there to the group's tree root gets an SLVT BUFx12 repeater
every 60 um. The tree builder grows one tree per group below the root, with the group's
clock gates and their gated subtrees. Its own latency balancing between the groups would
sit on the clk net ahead of the muxes, where the shift clocks bypass it, so the flow
removes it and balances the groups after their muxes instead. Once the macro branches
(below) leave the trunk ends, delay buffers at the end of each early group's trunk bring
its mean register arrival at TT to within 6 ps of the latest group's. Each step tries a
BUFx4 (LVT), a BUFx4, BUFx8 or BUFx12 (SLVT) and no buffer at all, and keeps whichever
leaves the group nearest the latest. Both modes see that balance. Balanced before the
branches were on the trunks, run 16's first tree had groups 0, 2 and 3 12 to 17 ps after
group 1 at TT from the branches' load alone, and one BUFx4 at a trunk's end costs about
30 ps there, more than any group lacked.

Every macro clock pin sits behind a clock gate of its own (ICGx1 with SE tied low and the
pin's access enable ANDed with inverted scan_en, and for the PN store with inverted
clearing too). The macro views charge each clock edge whether the macro is
enabled or not, and on run 14's functional workload the ungated clock pins drew 56.1 of
the 97.4 mW. The placement stage puts each gate beside its macro's clock pin, on the pin's side of the
macro, after global placement, and stops on a gate more than 10 um from its pin after
legalisation: in the first placement of release 1.3 the placer left the gates of round-key
bank 3 and of the ingress FIFO's even read port 38 and 34 um away, and the tree stage then
stopped on bank 3's pin, 18 ps after its target at FF, since the gate's output wire ran the
whole way to the buffer beside the macro. The gates are taken off the tree before it is
built. Each cluster of a
group's macros then gets a branch from the end of the group's trunk, ahead of its balance
buffers: BUFx12 repeaters every 60 um, a BUFx8 beside each macro, and BUFx4 delay buffers
at the branch's root until the macros arrive 40 ps ahead of their group's mean at FF. The
macros need 50 ps of hold at every corner, and hold binds at FF, so the macros are hung by
their FF arrival. The tree stage stops on a macro more than 15 ps from its target. One hung
by its SS arrival instead would come about 18 ps late at FF.

Routing, extraction and the ECO stage move the group means and the branches after the tree
stage, so the lead is bounded again on the routed design. A macro clock pin's lead is its
group's register mean at FF less the pin's own arrival at FF, and it stays between 25 and
55 ps. Below 25 ps the hold at the macro inputs would need more delay cells than the five or
so an input that the left edge has room for; above 55 ps the lead, about 1.6 times larger at
SS, would take more than 85 ps from the setup of the paths into the macros at SS. The clock
insertion report (check macro_lead) measures every macro clock pin on the final database and
fails outside the bound.

Leaf nets whose registers span more than 50 um are split, each part behind a BUFx4 at its
middle. The split buffers take the place of the leaf buffer on its input net, so a split
leaf adds no level. A load of an upper tree net more than 90 um from its driver gets
repeaters (the trunks' BUFx12, one every 60 um on the line to the middle of such loads): in
run 25 the builder hung two leaf buffers 100 and 109 um from their driver, and the far one
read 157.1 ps of clock slew at SS after routing, against 150; the next longest net, 88.5 um,
read under 123 ps. Port registers that arrive late get a clock buffer of their own on an
earlier tree net, as before. A register's arrival is that of its active edge, as sign-off
takes it, so the lockup latches, which open on the falling edge, are measured by their
falling edge.

The builder leaves a few registers straight on a net that also drives tree buffers, with
the long wire of an upper level and no leaf buffer of their own: four in runs 18 and 20,
one each in groups 2 and 3 and two in group 0. One of them, hash_valid_reg, set group 0's
spread in both runs. Its clock pin slew at TT needed the faster twin of its driver, which
then clocked it about 54 ps before its group's mean at SS. The tree stage therefore moves
every register that the builder leaves on such a net, where no clock gate drives that net,
to the nearest ungated leaf of its group, as it does for the spare flops. A register behind
a clock gate stays, since moving it would take it off its gate.
In run 22 (not a release) it moved the four registers, hash_valid_reg 44.4 um from its
new leaf's driver, and group 0's early edge no longer came from it, but the group spread
98.5 ps at SS in the own clock insertion report, with a lockup latch earliest and the
keystream buffer's read-side gated branches latest (*Run 22* record). Releases 1.2 and
1.2.1 were built before this step.

The own clock insertion report now takes each register at its active edge, as this
section defines a register's arrival and as the tree stage and the ECO stage's spread round
take it. It used to take the rising edge at every clock pin, so the measure changed for the
lockup latches, which are now read at their falling edge. Read again on the same routed
databases, group 0 spreads 92.5 ps at SS in run 20 under both measures, since its earliest
register is hash_valid_reg and no latch comes earlier even by its rising edge. In run 22
it spreads 98.5 ps under the old measure and 72.4 ps under the new one, from
u_egress.keep_last_q[1]_reg at 337.1 ps to 409.5 ps. Run 22's figure is under the 90 ps
target, but run 22 is not a release, and the target is met only by a new run recorded
under the new measure. Until then run 20's 92.5 ps stays the best figure.

.. list-table:: Clock path to the median register, run 14, ps at SS
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - Group 0
     - Group 1
     - Group 2
     - Group 3
   * - Port to the mux input (the tree builder's port-net buffers)
     - 146
     - 58
     - 58
     - 79
   * - Group mux
     - 91
     - 58
     - 55
     - 134
   * - Group balance and the wire to the root
     - 10
     - 116
     - 127
     - 27
   * - Tree, from the root's input to the register
     - 264
     - 265
     - 259
     - 253

The table is read from run 14's routed design, midway between early and late. Group 0 was
balanced ahead of its mux, which shift bypasses. Group 3's AO22x1 mux drove about 100 um of
wire to its root, with 303.6 ps of slew at the root buffer's input, and the other groups
were delayed after their muxes to match it. With one port buffer in place of the port-net
buffers and a strong trunk behind each mux, about 100 ps comes off every group. Run 16,
with the port buffer, the SLVT muxes and trunks and the balance after the macro branches,
has 361.9 ps at SS on average, 272.9 ps at TT and 222.6 ps at FF (own clock insertion
report), and its groups spread over 53.7 to 84.5 ps at SS.

Reset
~~~~~

The block has one reset, rst_n, and one functional clock, so no part of it is ever reset
alone. ASAP7 has no scan flop with an asynchronous reset, so every unit uses a synchronous,
active-high reset. rst_n passes through a two-flop synchroniser on both edges, with no
asynchronous clear, and then through one reset flop per group to the units. Both
synchroniser flops run on group 3's clock, the latest shift edge, so every path from them to
the group flops runs forward. Each group flop's output is gated by ~scan_mode, so in scan
mode the internal reset is inactive and a capture never resets the units, whatever the
chains loaded. The two synchroniser flops are the only flops outside the scan chains.

Two port-open flops gate the ports, ingress_open in group 3 for s_axis_tready and
egress_open in group 0 for m_axis_tvalid and m_axis_tready. Each looks only at its own
group's reset flop, because all four take the same edge.

.. list-table:: Reset entry, counted in edges of clk at which rst_n is sampled low
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 1
     - First synchroniser flop takes 0
   * - 2
     - Synchronised reset asserted
   * - 3
     - The group reset flops take 1, and ingress_open and egress_open fall. A handshake can
       still complete at this edge.
   * - 4
     - No handshake on either port from here on. Every unit takes its reset at this edge.

If rst_n falls inside the first flop's setup window, every event moves one edge later. That
edge does not count as one at which rst_n is low, and the interface's bound of the fourth
edge is counted the same way.

On release the same path delays the rising edge. The group reset flops clear at the third
edge at which rst_n is high, so the units run from the fourth, and both port-open flops open
at the fourth. The ports therefore reopen 4 cycles after release (5 when the edge lands in
the setup window), inside the release window of 3 to 12 cycles in *TXSEC interface*.
After a reset the ingress discards every beat up to and including the first beat with tlast,
because the queue manager may have been in the middle of a packet. The queue manager sends a
one-beat no-op first so that nothing real is lost.

The minimum rst_n low time of 16 cycles is derived under `Sizes and margins`_.

Shift groups and chains
-----------------------

The flops form four shift groups, each with at most a quarter of them (rounded up), and 24
chains, six per group, balanced within 5%. No chain leaves its group. Chain c of group g is
scan chain 6g + c, on scan_in[6g + c] and scan_out[6g + c].

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - Group
     - Side
     - Units
     - Shift clock
   * - 0
     - east
     - Ingress FIFO read side and end-record read, merge, status queue, egress, keystream
       read-side bits
     - scan_clk at tap 0, earliest edge
   * - 1
     -
     - Keystream buffer control and middle data bits, GHASH
     - one step later
   * - 2
     -
     - AES core, round-key banks, keystream write-side bits
     - two steps later
   * - 3
     - west
     - Ingress, header, PN unit and PN store, configuration, job queue, ingress FIFO write
       side, key expander, late nonce bits
     - three steps later

Each loop lies inside one group: the AES ring, the GHASH accumulator, the PN
read-increment-write and the egress ready path. Each macro port takes the clock of the group
whose flops it serves. The round-key banks are clocked in group 2 and are also written by
the key expander in group 3, which is a forward path.

Group balance
~~~~~~~~~~~~~

Groups assigned by unit do not come out equal. A register whose source and enable are in
group a and whose sink is in group b (a >= b) can be placed in any group from b to a
without creating a backward path, and three parts are moved that way.

- Keystream buffer. WRITE_SIDE_BITS data bits, spread over the eight entries, are held on
  group 2's clock and written from the ring exit with enables decoded there.
  READ_SIDE_BITS more are held on group 0's clock. The rest of the data and all control
  stay in group 1.
- Key expander. It takes only configuration inputs, so it runs on group 3's clock.
- Job nonce. The low NONCE_LATE_BITS of the nonce are held on group 3's clock and loaded
  two cycles after the start (see `Injection and the keystream buffer`_).

.. list-table:: Balance parameters
   :header-rows: 1
   :widths: 24 16 12 48

   * - Parameter
     - Instance
     - Value
     - Flops moved
   * - WRITE_SIDE_BITS
     - u_ks_buffer
     - 292
     - group 1 to group 2
   * - READ_SIDE_BITS
     - u_ks_buffer
     - 38
     - group 1 to group 0
   * - NONCE_LATE_BITS
     - u_aes
     - 66
     - group 2 to group 3

Every flop counts in the group of its clock, the reset synchronisers too. The egress output
slots, the read select copies and the valid copy added 94 scan flops to group 0, so the three
parameters were moved by 71, 47 and 24 flops. With these values the groups hold 1,772, 1,772,
1,772 and 1,771 of the 7,087 scan flops (run 13), against a limit of 1,772. Release 1.3 adds
the secure entry unit's 14 flops to group 3, so the parameters went from 299, 35 and 76 to
292, 38 and 66, and with the 63 spare flops the groups hold 1,792, 1,792, 1,791 and 1,791 of
7,166 flops on the stitched design of run 23, against a limit of 1,792. That leaves almost no
slack, so the parameters must be retuned whenever the RTL adds, removes or moves flops, and
the group check confirms the sizes.

Stagger
~~~~~~~

Group g takes scan_clk after g steps of one shared delay line (u_scan_delay), tapped after
each step. Group 0 uses tap 0, with no step. Adjacent groups share the line up to tap g, so
the stagger check and the hold checks credit that common path, and only the step itself and
the two group trees differ.

The requirement is a stagger of at least 250 ps at the flops with 5% OCV, the earlier group
late and the later group early. With step s and tree insertion delays T_g and T_g+1 from the
taps, the stagger between groups g and g + 1 is

   0.95 (s + T_g+1) - 1.05 T_g >= 250 ps,

so with matched trees of delay T and a mismatch m the step must be

   s >= (250 + 0.10 T + m) / 0.95.

The first routed runs put the line's real delay at about twice the table figures: in the
chain each cell's input slew is slow, and an RVT HB4xp67 added about 41 ps at FF and 85 ps
at SS. The group trees also differ from the taps by up to about 125 ps at FF (run 6, from
the placed tree, one corner a session). That leaves a narrow window. At FF each step must
cover 250 ps, OCV and that mismatch, about 400 ps. At SS group 3 must capture within half
a shift period (2.5 ns) of group 0, less OCV and the lockup latch's own delay, for the
lockup latches of `Chains and scan ports`_ to work, which caps the step at about 750 ps.
RVT slows by a factor of about 2.1 from FF to SS and cannot meet both. SLVT slows by about
1.65, so the line has 14 SLVT HB4xp67 cells a step, about 460 ps at FF and 770 ps at SS
(estimates from the same run). The step is confirmed on the routed design by the stagger
check. The third step has a 15th cell: groups 2 and 3 have the deepest trees, and on run 11
that step gave 247.7 ps at FF where the first two gave 390 and 286 ps. Group 3 is the last
group, so the extra cell moves no other group; it takes about 55 ps at SS off the lockup
latches' hold into group 3, which had 74 ps there, and the flow's shift stage repairs hold
on those paths.

Separate lines per group would not meet this. OCV then acts on the whole of both lines, and
the stagger from group g to g + 1 is 0.95 (g + 1) s - 1.05 g s = (0.95 - 0.10 g) s. For
groups 2 and 3 that is 0.75 s, which needs 333 ps a step and makes every backward crossing
too slow for the functional cycle.

Backward crossings
~~~~~~~~~~~~~~~~~~

Data that moves west to east goes from a higher group number to a lower one. It is launched
after the capturing group's edge and is safe for hold. Data that moves east to west is
launched a step before its capture edge. In shift it goes to a D pin, which captures
nothing while scan_en is 1, but the kit's scan flop has a hold check on D with no
condition, so the timer would still ask for a whole step of hold on it. With the measured
step that is about 460 ps at FF and 800 ps at SS, more than a functional cycle leaves at SS.
Both shift constraint files therefore cut hold to the scan flops' D pins, with that
reason beside the exception, and for the same reason the sign-off shift mode cuts hold to
clock gate enables and both files cut it to macro inputs. The cuts also cover paths inside
one group's clock. There the cells' functions are the proof: SDFH loads SI when SE is 1 and
D only when SE is 0, and an ICG's latch takes ENA or SE, so with SE held at 1 neither D nor
ENA reaches any state. No macro holds test state. The scan shift simulation on the final
netlist checks every bit through every chain while the functional logic, the gate enables
and the macro inputs toggle around it. What shift depends on, SI to SI inside each group, the lockup latches and
the scan ports, keeps its checks.

The func and capture constraint files cut setup to the scan flops' SI pins for the mirror
reason. With scan_en held at 0 the flops load D, but the kit's scan flop checks setup on SI
with no condition. In func, a lockup latch opens on the falling edge of clk and its chain head
in group 1 to 3 captures on the next rising edge, so the latch's path has half a cycle, less
the time it borrows from scan_in. Shift hold at SS needs up to three HB4xp67 delay cells
after the latch (about 150 ps each at SS), and with them these paths missed setup by up to
226 ps in func after run 13's shift stage, although SI captures nothing there. The scan
check confirms that every scan flop's SE is on the scan_en tree, which is the proof. Hold to
SI keeps its check in every mode.

The functional rules for crossings still hold, since the group script checks them and they
keep the crossings simple:

- A backward signal goes from a flop output straight to a flop input, with no logic
  between, over one group boundary. The capture register and the relays therefore carry no
  reset (see `Reset length`_).
- A signal that goes further is registered again in each group on the way (txsec_relay).
  Credits, thresholds and the install wait count those cycles.

.. list-table:: Backward signals
   :header-rows: 1
   :widths: 34 20 46

   * - Signal
     - Groups
     - Latency
   * - ks_pop, merge to keystream buffer
     - 0 to 1
     - 1 cycle
   * - Ciphertext and AAD words, merge to GHASH
     - 0 to 1
     - 1 cycle
   * - Keystream credit return
     - 1 to 2
     - 1 cycle
   * - job_aes_take (job queue and late nonce bits), kx_done, aes_idle
     - 2 to 3
     - 1 cycle
   * - job_merge_done
     - 0 to 3
     - 3 cycles, relayed in groups 1 and 2, then 4 cycles of merge hold-off
   * - Ingress FIFO read pointer, end-record pop
     - 0 to 3
     - 3 cycles, relayed in groups 1 and 2

Chains and scan ports
~~~~~~~~~~~~~~~~~~~~~

One test controller drives all 24 scan_in ports on one edge, so every scan port is timed in
shift against shift_clk0 at 40% of the shift period. A group 3 chain head captures up to
about 2.4 ns after that edge at SS, which would race a scan_in change. The chains of groups
1 to 3 therefore start with a lockup latch (DLLx1, u_lockup1_0 to u_lockup3_5) clocked by
shift_clk0 and open while it is low. The latch is closed while scan_in may change and passes
the new value only in the second half of the period. Chain tails reach scan_out within the
3 ns that the 40% output budget leaves. Group 3's tail arrives at about 2.6 ns at SS
(estimate).

Functional inputs are held static by the SoC during shift, which the shift constraints state
by case analysis. Functional outputs are timed in shift against their own group's clock.

Secure test entry
-----------------

The block holds up to 64 keys, their round keys and each job's hash subkey H, and the scan
chains reach every register that holds them. Test access is therefore safe on its own, with
the SoC's lock on test access as a second line of defence. The property is:

- No scan_out bit and no functional output carries key material in any mode.
- scan_out holds 0 unless scan_mode is high and the clear has finished.
- After scan_mode rises, nothing that depends on a key reaches scan_out, whatever the test
  controller does next: scan_en raised before the first clk edge or in the middle of the
  clear, clk stopped during a shift, any scan_in data, any number and order of shifts and
  captures, and captures that read any address of any macro.
- Entry in the middle of a key expansion, an H computation, an install's beats or a frame
  clears as well. A session that ends, a reset, an install and a new session clears again.
- After test mode no frame leaves encrypted under a cleared key, with or without a reset.

State classes
~~~~~~~~~~~~~

Key material is a key, a round key, H, or state from which one of them can be computed.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Class
     - Registers and macro words
     - Test entry
   * - Key material
     - kx_key and the configuration beat register cfg_data, the ingress beat and skid
       registers (an install's last key beat), the key expander (key_b, source_word, the
       S-box stage), u_aes expand_key, rk0_value and h_key of each job entry, the round
       units' a_state, b_term_a and b_term_b (rk0 XOR a known counter block after the first
       round), the GHASH accumulator, multiplier operands, H squared, length product and
       subkey queue, the merge unit's tag mask E_K(J0), and every round-key bank word
     - registers shifted out and replaced by scan_in data, bank words written with zeros
   * - Keystream
     - the keystream buffer's entries, the merge unit's keystream register
     - registers shifted out
   * - Ciphertext
     - merge words, hash_data, GHASH data, egress write and output slots, rate buffer words
     - registers shifted out, rate buffer words written with zeros
   * - Plaintext
     - ingress FIFO words, the FIFO's end record and read registers
     - registers shifted out, FIFO words written with zeros
   * - Other
     - PN store words (next PN, key ID, cipher), job records, status entries, control
     - registers shifted out, PN store kept (its clock gates closed by clearing)

Keystream and ciphertext are not key material, but a capture moves them into the GHASH
accumulator and the merge unit, where the differential test could not tell them from key
material. The rate buffer is cleared for the same reason. Plaintext is cleared too, since the
frames in flight belong to users and the FIFO's two banks cost little beside the others.
The PN store is kept, because its words hold counters, key IDs and cipher flags, never key
bits, and a counter must never repeat under a key. The slot lock and the reset that the SoC
must apply after every test session keep a frame from using a slot until it is installed
again. That reset clears the slot valid flops and leaves the PN store's words as they are,
and only an install makes a slot valid.

Mechanism
~~~~~~~~~

We compared two ways to clear the state.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Register clear
     - Chain flush (chosen)
   * - Registers
     - a clear term on the D input of about 4,800 key, keystream and ciphertext flops
     - every scan flop shifts on clk while the clear runs, SE forced by one OR gate
   * - Macros
     - zeros written at every address of ten macros, units held idle in reset
     - the same
   * - Added cells (estimate)
     - about 6,000, 520 um2
     - about 1,200, 110 um2
   * - Utilisation
     - 48.6%, outside a point of 46%
     - 46.4%
   * - Test time
     - 512 clk cycles once a session
     - 2,048 clk cycles once a session (1.8 us)
   * - Coverage
     - the clear input of every cleared flop is held off the chains, so its stuck-inactive
       fault is untestable (about 4,800 faults)
     - the clear's own logic (14 flops and about 1,200 gates) is off the chains
   * - Timing
     - a gate on 4,800 D paths in func
     - SI paths at the clk rate while the clear runs (see below), macro inputs through a mux

The flush needs no gate on any functional register, so it meets the area and utilisation
targets that the register clear misses. We chose it.

The clear
~~~~~~~~~

The clear is the secure entry unit (u_secure). It runs on group 3's clock, the latest in
shift, so every path from it to the other groups runs forward, and it counts clk edges that
come with scan_mode high and scan_en low. While scan_mode is high and the count
has not reached 2,048, the signal clearing is high and:

- The shift enable (scan_shift = scan_en OR clearing) is high at every scan flop and every
  register clock gate, so each clk edge shifts every chain by one. Key material leaves at
  the tails, where the scan_out gates are closed, and scan_in data enters at the heads.
- The macro wrappers take their ports from the clear (txsec_macro_wipe). In counts 0 to
  511 every round-key bank, rate buffer bank and FIFO bank writes zeros at a Gray-coded
  address taken from count bits 8 to 1, so each address is held for two edges and changes
  one bit at a time. In counts 512 to 2,047 every port reads address 0, so each macro's read
  output holds a zero word at the end.
- The PN store, the only macro the clear leaves alone, has clearing in the enables of its
  write and read clock gates. They stay closed, so the clear neither writes nor reads the
  store, and it holds exactly what it held when scan_mode rose.
- scan_out is held at 0, and so are s_axis_tready and every m_axis output, since the
  key state shifts through the output registers on its way to the tails.

At the 2,048th counted edge the done flag is set. clearing falls, scan_shift returns to
scan_en, the macro ports return to the units and the scan_out gates open. The counter and
the flag stop while scan_en is high, so a shift in the middle of the clear neither skips an
address nor finishes it early, and the macro gates stay closed during that shift. Both are
held at zero while scan_mode is low, so the clear never acts in functional mode, from any
start.

.. list-table:: Secure entry outputs
   :header-rows: 1
   :widths: 20 30 50

   * - Signal
     - Loads
     - Function
   * - clearing
     - macro wrappers, u_shift
     - scan_mode AND NOT done
   * - scan_shift
     - SE of every scan flop and register clock gate
     - scan_en OR clearing (u_secure.u_shift)
   * - out_enable
     - 24 scan_out gates
     - scan_mode AND done (u_secure.u_out)
   * - wipe_write, wipe_address
     - macro wrappers
     - write phase and Gray address
   * - slot_enable
     - PN unit slot check (u_pn.u_slot_gate)
     - NOT keys_cleared
   * - port_lock
     - s_axis_tready and every m_axis output
     - clearing, or NOT finished AND NOT scan_mode

The flush length comes from the shift timing. Inside a group an SI path has the same clock
tree in shift and in the clear, and shift setup at SS bounds its delay by one shift period
(5 ns), which is less than six clk periods. A flop therefore holds data from its
predecessor no more than six clk edges late, and after 6 x 310 = 1,860 edges every chain
flop holds data that entered at scan_in. 2,048 covers chains of up to 341 flops, and the
scan check fails a longer chain.

Security-control flops
~~~~~~~~~~~~~~~~~~~~~~

These flops are plain flops off the chains, because a shift could otherwise set them. The
scan check exempts them by name and counts them in their group.

.. list-table::
   :header-rows: 1
   :widths: 38 8 54

   * - Flops
     - Group
     - Reason
   * - u_secure.g_count[0..10].u_bit
     - 3
     - clear counter, which a loaded count would end early
   * - u_secure.u_done
     - 3
     - opens scan_out and ends the clear
   * - u_secure.u_finished
     - 3
     - whether the last clear finished, which closes the ports if test was left early
   * - u_secure.u_keys_cleared
     - 3
     - slot lock, since a loaded slot valid bit must not reach a frame

With the reset synchroniser's two flops that makes 16 flops outside the chains. The
finished flag and the slot lock take the reset from that synchroniser, which no shift can
set.

Leaving test
~~~~~~~~~~~~

The keys-cleared flag is set by any edge in scan_mode and cleared only by a reset. While it
is set, every slot reads as not installed, so a frame to any slot gets the status packet or
drop of an empty slot, even after ones are shifted into every slot valid bit. An install
that completes during the clear is cleared with the rest and its slot stays closed. A
reset and a new install open a slot again.

A session left before the clear has finished leaves part of the old state in the chains,
which the units would run on. The finished flag falls when a clear starts and rises when it
ends or on a reset, and while it is low with scan_mode low the port lock holds
s_axis_tready and every m_axis output at 0 until a reset.

Timing of the clear
~~~~~~~~~~~~~~~~~~~

The capture and shift modes assume a finished clear: their constraints hold done at 1 by
case analysis on u_secure.u_done, as the protocol guarantees before the first capture or
shift. The clear itself is a fourth operating state with these paths:

- scan_mode to the macro ports and every SE pin. clearing is scan_mode AND NOT done, formed
  from the port with no flop between, and it selects the ports of the ten cleared macros
  and, through scan_shift, every SE pin. The clear writes address 0 of each cleared macro
  only at its first two counted edges, which a port select still settling could miss, so
  both clocks stay stopped for at least one scan_clk period (5 ns) after scan_mode rises, as
  after a change of scan_en. The settle check times the paths from the scan_mode port
  through clearing to the macro ports and the SE pins against that bound.
- scan_shift to every SE pin. It changes only when the clear starts, with clocks stopped,
  and when it ends. A flop that sees the end late shifts once more or loads D from a state
  that no longer holds key material, and the protocol's wait of 8 clk cycles lets the tree
  settle (3.1 ns at SS) before the first shift.
- SI paths at the clk rate, covered by the six-period argument above, so setup to SI stays
  cut in capture as in func.
- The counter to the macro ports. Data and the write enable are constant through the write
  phase and the address changes one bit at a time on every second edge, so a macro samples
  each address on at least one edge whatever the hold at its pins.

Mutants and tests
~~~~~~~~~~~~~~~~~

The locked testbench holds scan_mode at 0, so no mutant inside the clear can be caught at a
release, where an extra bench does not count. The secure entry unit (txsec_secure_entry),
the macro override (txsec_macro_wipe) and the port gate (txsec_port_gate) are therefore
kept from mutants, and the slot gate in the PN unit is a kit cell. Their function is tested
on netlists by the secure entry test, run on the stitched netlist in CI and on the final
netlist in make signoff, and each of its planted faults must fail it.

The secure entry test runs each sequence twice, with complementary key sets in the same
slots and the same PNs, frames and scan_in data, and the two runs' scan_out streams and
functional outputs must be equal. The only words it may see differ are ciphertext:

- m_axis_tdata bytes from the MAC header length plus 8 onwards of an MPDU to a slot
  installed since the last reset (ciphertext, the MIC and the empty lanes after it), and
- the whole m_axis_tdata word while m_axis_tvalid is low, which can hold a stale beat,

and both only while no test session has run since the last reset. Those bytes are still
checked against the reference model. Nothing is exempt once scan_mode has risen.

Cost
~~~~

Counted from the RTL's bit widths, before synthesis: 896 AND gates on macro write data,
about 120 address and enable muxes, 24 scan_out gates, 78 port gates, and about 80 cells of
counter and flags with 14 flops, about 1,200 cells and 110 um2. The standard-cell area target
is therefore 7,710 um2.

The clear shifts every chain at 1.125 GHz until the chains hold only scan_in data, about
300 edges, and then holds still apart from the macro ports. With random state that is about
half the shift workload's energy per edge (205 pJ) at 5.6 times its rate, about 115 mW for
0.3 us, and up to 230 mW if a previous session loaded an alternating pattern. Averaged over
the clear's 1.8 us that is 20 to 40 mW, plus the macro writes (estimates).

Measured, run 26's routed design (release 1.3) has 7,588.8 um2 of standard cells in 54,397
cells, against 7,518.6 um2 and 53,900 cells in release 1.2.1: 70 um2 and 497 cells more,
inside the estimate, with the tie cells that each tied pin now gets counted in (run 25:
7,592.8 um2 in 54,432 cells). Run 27's (release 1.3.1) has 7,574.4 um2 in 54,187 cells.

The clear's power was measured on run 27's final netlist (release 1.3.1; ``make
ir-report``, workloads clear and clear_write), with the activity of the scan shift
simulation's clear. That simulation drives scan_in with a new alternating bit on every clk
edge, so every scan flop toggles on every edge for the whole clear, which is the worst case
and not the estimate's settled chains: 123 mW at TT over the 2,048 cycles and 136.8 mW over
the first 512 cycles, in which the ten cleared macros are written, the 11 macros counted at
their estimated figures. At 1.25 times that power (153.8 and 171.0 mW) the static drop is
VDD 2.13% and VSS 2.22% over the whole clear, and VDD 2.93% and VSS 2.31% over the write
cycles, VDD's worst spot at the ingress FIFO's even macro in the top-left corner: within
the 3% limit, with 0.07 points left. The estimate above missed by a factor of three to six
because it assumed the chains settle on scan_in data; a test controller that holds scan_in
still during the clear should bring the cells' part down towards it, which was not
simulated.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 44 24

   * - Interface
     - Edge
     - Ports
     - Budget
   * - Ingress (queue manager)
     - west
     - s_axis_tdata[63:0], s_axis_tkeep[7:0], s_axis_tlast, s_axis_tvalid, s_axis_tready
     - 400 ps in and out
   * - Egress (framer)
     - east
     - m_axis_tdata[63:0], m_axis_tkeep[7:0], m_axis_tlast, m_axis_tuser[3:0],
       m_axis_tvalid, m_axis_tready
     - 578 ps (65%) in and out
   * - Clock and reset
     - south
     - clk, scan_clk, rst_n
     - clocks, asynchronous reset
   * - Test
     - south
     - scan_mode, scan_en, scan_in[23:0], scan_out[23:0]
     - 40% of the shift period

Every port has a BUFx2 driver and a 5 fF load. In func and capture the scan ports are timed
at 40% of the clk period, so the chain ends are placed near the south edge.

Floorplan
---------

The outline is a rectangle of 1.4:1 at 46% utilization, counting standard cells, taps and
macros over the core of the routed design. The first die estimate starts from the
estimated cell count and the macro views.

.. list-table:: First die estimate
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Standard cells, about 50,000 instances
     - 4,500 um2
   * - Macros, 4 x 1,404.5 + 6 x 280.9 + 234.1
     - 7,537 um2
   * - Core at 46%, (4,500 + 7,537) / 0.46
     - 26,170 um2
   * - Core at 1.4:1
     - 191 x 137 um
   * - Die with core margins
     - about 196 x 140 um

Scan insertion, the clock tree, repair and hold buffers add 8 to 24% to the synthesized
cells, and taps add about 150 um2, so a core sized from synthesis would end at 48 to 51%.
The outline is therefore fixed at RTL freeze from the routed design of run 12 (commit
16c70f4), and the floorplan script takes it as a fixed figure rather than from synthesis.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Routed standard cells, taps and macros, run 12
     - 15,374 um2
   * - Core at 46%, 15,374 / 0.46
     - 33,422 um2
   * - Rows on the M4 pitch nearest that core at 1.4:1 (568 rows of 0.27 um)
     - 216.4 x 153.4 um
   * - Die with 2.16 um core margins
     - 220.8 x 157.7 um, 34,808 um2

The core margin is a whole number of rows, sites and M4 tracks, and the north edge must lie on
the M4 pitch so that the macros flush with it keep their pins on track. That allows the row
count only in steps of eight rows (2.16 um), and the next step up (576 rows) would give a
die of 35,768 um2 at 45.1%. The limits hold the die between 34,700 and 35,400 um2, which is
45.5% to 46.5% of the frozen area.

Global placement runs at a target density of 0.60. The free core area outside the macros
and keep-outs is about 25,600 um2 and the cells take about 7,700 um2, so the placement
gathers the logic into the middle of the core between the macro rows and leaves the corners
away from the macro pins empty. That keeps the nets between the macro columns, the round
units and the egress output short, and run 12 routed at this density with no overflow and no
router violations. A lower density would spread the logic into the corners and lengthen the
group trees and the port paths for no gain in routability.

Macro placement
~~~~~~~~~~~~~~~

::

             north
             +-----------------------------------------------------------------------------+
             | ING  |        | RK1 | round  | RK3 | RK0 | round  | RK2 |         | EG   EG |
             | FIFO |        | MY  | unit 0 | R0  | MY  | unit 1 | R0  | GHASH   | R0   MY |
             | MY   | header |     |        |     |     |        |     | merge   |         |
     s_axis  |------+ PN     +-----+--------+-----+-----+--------+-----+         | output  |  m_axis
             | PNST | config | inject, rk0, H   key expander   exit    | ks buf  | stage   |
             +----------------------- clk, rst_n, scan_clk, scan_* ------------------------+
             south

All macro pins are on one edge, on M4. In R0 that is the west edge. A bank's rd_out pins
lie in the lower 37 um of that edge and its address and clock pins at the top.

.. list-table::
   :header-rows: 1
   :widths: 20 46 12 22

   * - Macro
     - Position
     - Orientation
     - Pins face
   * - Bank 1
     - north edge, west of round unit 0
     - MY
     - east, unit 0
   * - Bank 3
     - north edge, east of round unit 0
     - R0
     - west, unit 0
   * - Bank 0
     - north edge, back to back with bank 3
     - MY
     - east, unit 1
   * - Bank 2
     - north edge, east of round unit 1
     - R0
     - west, unit 1
   * - Ingress FIFO (2)
     - west region, one above the other
     - MY
     - east, ingress and FIFO logic
   * - PN store
     - west region, south of the FIFO
     - MY
     - east, PN unit
   * - Egress, west column (2)
     - east region
     - R0
     - west, merge
   * - Egress, east column (2)
     - east region, back to back with the west column, 14 um or more from the east edge
     - MY
     - east, output stage

- Each round unit lies between its two banks, whose pin edges face it. Both banks of a unit
  keep the same vertical orientation, so their rd_out pins line up. The ring's paths
  between the units cross banks 3 and 0 on M5 and above, over about 40 um.
- The banks (84 um tall) stand against the north edge and leave a strip of about 50 um
  below them for injection, rk0 and H, the key expander and the ring exit.
- One column of four egress macros (134.4 um) would not fit the core's height with room for
  taps, so they stand in two columns of two. The output stage sits in the strip between the
  east column and the east edge, next to the m_axis pins.
- A macro never faces the back of another.
- Macros stand flush with the core edge or at least 14 um from it, because thinner rows get
  no taps.
- The clock muxes, the scan_clk delay line and the reset synchroniser sit at the middle of
  the south edge.

Pins and keep-outs
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Ports
     - Pins
   * - West
     - s_axis_*
     - 75
   * - East
     - m_axis_*
     - 79
   * - South
     - clk, scan_clk, rst_n, scan_mode, scan_en, scan_in[23:0], scan_out[23:0]
     - 53
   * - North
     - none
     - 0

Every macro has a halo, and the channels between macros have soft blockages. Both are sized
from the first placement and routing. Signals route on M1 to M7, and M8 and M9 carry power
only.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - Rails on every row
   * - M5
     - vertical
     - Straps, connect to the macros' M4 power pins and to the rails
   * - M6
     - horizontal
     - Straps
   * - M7
     - vertical
     - Mesh
   * - M8
     - horizontal
     - Mesh, power only
   * - M9
     - vertical
     - Mesh, power only, bump landing

We read the requirement's bump pitch as the pitch of each rail. VDD bumps sit on a 50 um
grid and VSS bumps on the same grid offset by 25 um in x and y, each a 16 um pad over the
M9 straps. On the 220.8 x 157.7 um die that is 15 bumps of VDD and 12 of VSS. The bumps are the
only feed points in the IR analysis, given as points on the straps under each pad. The SoC's
bump map is an input of the IR script, and the script also reports the drop with VDD and
VSS alternating on one 50 um array. That map leaves each rail about six bumps and roughly
doubles the drop.

Static IR drop is at most 3% per rail at 1.25 times the power of each workload. Static drop
scales with current, so the limit at 1 times the power is 3% / 1.25 = 2.4%, which is what
sign-off checks. The two workloads are sustained full-rate GCMP-256, with activity from the
bench's workload run, and shift of an alternating pattern through every chain, analysed by
the project's IR script. The SRAM powers of the memory table (2.5 mW a bank, 1.2 mW a
register file, 18.4 mW in all) are added at each macro in every analysis. Shift current is
densest in the channels between macros, so the straps there are checked.

Spare cells
-----------

The base layers carry spare cells, so that a change of function or a timing fix after the
base layers are frozen needs new metal and vias only. The changes we expect are a gate added
to or removed from a control or enable path, an inverted condition, a register added, and a
net rebuffered for timing. A spare keeps every input on a tie cell of its cluster and its
outputs open, and is taken by rewiring it on M1 to M7.

General clusters
~~~~~~~~~~~~~~~~

Each general cluster holds the cells below, 17 in all with the cluster's own tie cell.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Kind
     - Cell (LVT)
     - Use
   * - inv1, inv4
     - INVx1, INVx4
     - Inverted condition, a weak and a strong inverter
   * - buf2, buf4
     - BUFx2, BUFx4
     - Rebuffering and repeating a net, two drives
   * - delay
     - HB1xp67
     - Hold fix
   * - nand2 (2), nor2 (2)
     - NAND2xp5, NOR2xp33
     - A gate added to or removed from an enable, two of each
   * - ao21, oa21
     - AO21x1, OA21x2
     - AND-OR and OR-AND terms of a changed condition
   * - and2
     - AND2x2
     - Gating an enable with a buffered output
   * - xor2
     - XOR2xp5
     - Parity, compare and a conditional inversion
   * - select
     - AO22x1
     - 2:1 select, with the cluster's inv1 for the inverted select
   * - tiehi, tielo
     - TIEHIx1, TIELOx1
     - A constant for a pin that a change frees or ties
   * - flop
     - SDFHx1
     - A register added
   * - (tie)
     - TIELOx1
     - Holds every input of the cluster low, not a spare

The spare flop is a scan flop with D, SI and SE on the cluster's tie net, so it can enter a
chain later by a metal change (SI from the chain's previous flop, its QN to the next SI, SE on
the nearest scan_en net, and the chain description renewed). Until then it is outside the
chains. Its clock pin hangs on a leaf of one shift group's tree, since a clock pin on a tie
net has no arrival, which the ECO stage and the scan check cannot take. A spare flop
therefore belongs to its group in shift and counts in the group's quarter of all flops. The
spare flops go to the groups in equal numbers, the largest group taking one fewer, so the
cluster count is one short of a multiple of four. Run 16's groups held 1,772, 1,772, 1,772
and 1,773 of 7,089 flops, so 59 spare flops (15, 15, 15 and 14) give 1,787 in each group,
exactly a quarter of 7,148. The route stage's top-up clusters (below) bring flops of their
own, each to a group that stays within a quarter of all flops rounded up: in run 20, two of
them left the groups at 1,788, 1,787, 1,788 and 1,787 of 7,150.

Distance
~~~~~~~~

Every standard cell has a free spare of each kind within 25 um, counted from cell centre to
cell centre along x and y. A change that takes a spare adds a detour of up to twice that, 50
um of M2 and M3 wire, or 8.7 fF and 7 ps of wire delay at SS. At SS the spares' drives turn
that load into 22 ps behind BUFx2, 11 ps behind BUFx4, 44 ps behind INVx1 and 66 ps behind
NAND2xp5. A change on a control path with 100 ps of slack therefore keeps positive slack with
the spare's output buffered, and a change on the paths with less room uses the clusters
beside the macro clock gates below, whose spares sit within a few microns. A 30 um bound
would need 39 clusters in place of 59, but the same detour would then cost 53 ps behind
INVx1.

The clusters are planned on the global placement, over the placed logic and the port pins,
where the stitch stage later puts the port buffers. A greedy cover on a 3 um grid takes, at
each step, the point that brings the most cells within 19 um of a centre, and points inside
or beside a macro are excluded. The 6 um left over are for the moves of legalisation and
repair and for the cells that the tree and hold repair add later. Further clusters go to the
points farthest from any centre until the count is one short of a multiple of four. In the
place stage of run 18 the cover took 58 clusters and 59 were placed.

Repair later puts cells where no logic stood at global placement. In run 18 the shift stage
put a repeater (wire11086) on a long net in the south-east, 33.6 um from the nearest free
spares. The route stage therefore tops the clusters up once its repair is done, since no
later stage adds a cell. Each standard cell that is more than 21 um from the centre of every
general cluster (the bound less 4 um, the reach of a cluster's own cells from its centre) is
covered by new general clusters, planned by the same cover. A new cluster's flop goes to a
group that stays within a quarter of all flops rounded up once the new flops are counted,
the group whose nearest ungated leaf is closest, and hangs on that leaf. On run 18's
global-route database a trial of the top-up added two clusters (one in the south-east, one
above bank 3's clock gate) and took the farthest cell of every kind to 21.9 um or less.

Macro clock gates and scan_en
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The likeliest late changes are on the clock-gate enables and the scan_en tree, which also
have the least room. On run 17 the enable pins of the 18 macro clock gates kept 53.4 to
432.5 ps of setup slack at SS (the PN store's read gate is the lowest, the egress and input
FIFO read gates follow at 63.5 to 68.3 ps). A gate that takes an AND2 on its enable loses
about 20 ps in the cell and a few picoseconds of wire. Each macro clock gate therefore has a
cluster beside it, placed against the gate's right edge. It holds a TIELOx1, and an INVx1,
AND2x2, NOR2xp33, BUFx2 and HB1xp67 in SLVT, with a tie cell of its own.

The scan_en tree's worst pin was at 281.4 ps of Liberty's 320 ps at SS in run 16 and 279.4 ps
in run 17, on a net of 34 SE pins behind a hold buffer, mended only by a threshold swap. A
change that moves or extends a scan_en branch needs a buffer close by, so the shift stage
places one BUFx4 in SLVT, with its own tie cell, beside the worst-slew pin of each of the 12
scan_en nets of highest slew once its hold repair is done.

Flow
~~~~

The general and gate clusters go in at the place stage, after global placement and before
the design repair, so they lie over the logic that they serve, and legalisation and every
later stage place around them. The scan_en spares go in at the shift stage, where the
scan_en tree is complete. The route stage's top-up clusters go in after its repair on the
global routes and before detailed routing, and are legalised with the repair's cells. Every spare is named by the prefix spare\_ (spare_c07_nand2_1,
spare_g03_and2, spare_s02_buf4), so scripts and sign-off find them by query.

Every spare but the flops is kept (dont_touch) from the place stage on, which keeps it from
repair, resizing and the resizer's threshold swaps. The flops are kept from the shift stage
on, because the tree builder stops on a kept sink (ODB-0370). The ECO stage's threshold
twins skip every spare by name, and fill only fills the rows between placed cells. Each
cluster's tie cell holds at most 32 inputs, and Liberty sets no capacitance limit on it.

The own checks count the spares as follows.

- The stitch stage and the scan check leave spare flops off the chains by name and count
  them in their groups, so the groups stay within a quarter with the spares in.
- The hold-buffer share counts the spares' area in the cell area and never as hold buffers.
- The SLVT share counts the spares by their threshold.
- The spare report (``make spare-report``) gives each kind's count free and used and the
  largest distance from any standard cell to the nearest free spare of that kind, against
  25 um.

Area
~~~~

A general cluster is 1.63 um2, a gate cluster 0.38 um2 and a scan_en spare 0.15 um2. With 59,
18 and 12 of them the spares take about 105 um2, or 1.4% of the standard-cell area, inside
the 1% to 2% that we allow, and the routed utilization moves by about 0.7 points in the
fixed outline. In run 20 the route stage's two top-up clusters took the spares to 108.7 um2,
1.45% of the standard-cell area, with the routed utilization at 45.8%.

Metal-only revisions
~~~~~~~~~~~~~~~~~~~~

A revision after the base layers are frozen starts from the released final database and
keeps every cell's place, master and threshold. The only timing fix it has is a spare
buffer, inverter or delay cell on metal. It changes wiring on M1 to M7, and M8 and M9 stay
as they are. Its RTL and constraint changes are patches that make applies to a copy, and it
has its own sign-off configuration with the same limits and a frozen table against the
release.

Routing a few nets on a routed database with the flow's router also moves neighbouring
nets and the clock trunks, whatever the wires are marked. A moved trunk would shift the
insertion, the port offsets and the fast-corner hold, which no threshold swap can repair in
a revision. So the revision's nets are routed in a scratch session read from the DEF, in
which every other net is made special with its shapes as special wiring, and their new
wires are spliced into the edited database. A comparison of the two databases, shape by
shape, shows that only the changed nets differ and that no clock net moved.

The first revision, release 1.2.1, closes the 18 macro clock gates through shift. Each gate
takes its ENA from a spare AND2 of the old enable and a spare INV of the scan_en net that
fed SE, from the gate's own cluster or the nearest free one, and its SE from the tie cell
that holds that AND2's cluster low. A free tie spare has no connected pin, so sign-off's
frozen check would count it as an added cell once it drove a net. A gate on the clock input instead would change the kept tree and delay the macros,
whose lead at FF gives them their hold.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Setting
   * - Level
     - txsec, flat
   * - Modes
     - func, shift, capture
   * - Corners
     - SS (0.63 V, 100 C) and FF, setup and hold at both, TT reported
   * - Derates
     - 5% OCV, setup uncertainty 27 ps, hold uncertainty 8 ps
   * - Bench figures
     - gcmp256_gbps, the steady ciphertext rate over 512 blocks inside a maximal GCMP-256
       MPDU, at least 20.55. tag_latency_cycles, the largest over the latency run, at most
       20.
   * - Limits
     - IR drop 2.4% at 1 times the power, at most 100,000 cells, signals up to M7
   * - Own scripts
     - Scan shift simulation through every chain, four-state reset simulation, chain
       balance, group sizes and stagger, hold-buffer area, SLVT share, utilization, outline
       and pin sides, IR of the shift workload

The cell ceiling of 100,000 is twice the estimate, because synthesis settings alone move the
count by half. The size is checked against the 50,000 placed instances separately.

The route stage repairs slew and capacitance on the global routes with margins of 30% and
10% under the library's limits, since extracted wires come out longer: behind a 20% margin
run 15's worst data net came out of extraction at 291.3 ps at SS, over the 290 ps that the
block holds its data nets to (the library allows 320 ps). The timing and hold repairs that
follow can undo it, so the slew repair runs once more after them: in run 26's first pass
net5910 (a BUFx5 with 80 loads), left within its margin by the first slew repair, read up
to 376 ps at SS after the timing repair and failed sign-off's electrical check on 32 pins.

The router can end with a violation that its own rounds do not mend. Run 25 kept one M2
spacing violation through its last twelve rounds: a placement repair buffer's output climbed
to M3 on the last track beside round-key bank 3's pin edge, and the via's M2 landing came
16 nm from the macro's obstruction. The route stage therefore mends leftovers in its own
session, where the router keeps its design and a second detailed route routes only the nets
whose wires are gone (tried on the flow's example block of about 300 cells: three nets ripped
up after a detailed route were routed again in one round, with the same total wire length;
with a violation planted in the report, the mend ripped up 360 nets and routed them to no
violation in four rounds). Each of
up to three rounds rips up the nets that the router's report names and the signal nets of
every cell within 3, 6 and 10 um of a violation, and routes them again. In a new session
the router routes the whole die again from the guides: on run 25's ECO database it found
638 violations in its first round and had not converged after 40 minutes.

Detailed routing moves setup and hold by tens of picoseconds from the estimate on global
routes (run 11: setup from 0 to -25.6 ps at SS behind the keystream head, hold -11.6 ps at
FF behind m_axis_tready). The flow therefore ends with a timing ECO on the routed design.
The routed database is extracted in a session of its own, and the ECO stage times it on
those parasitics in all three corners. It mends what is left by threshold swaps alone: on
the worst path of each endpoint under its margin, a cell takes its faster twin for setup
or its slower twin for hold, and keeps it only if the endpoint gains and the other check
stays at its margin or at its value before. A twin has the same footprint and pins, so no
cell moves and no wire changes, and the final stage's own extraction confirms the result.
Two other ways were tried on run 11's routed design and left. The resizer's repair replaces
the extracted parasitics with its own estimate as it starts, so it repairs against the
wrong wires. Routing the nets of inserted cells again kept the router busy for over 50
minutes with hundreds of violations in its first passes.

The ECO keeps 7 ps of setup and hold, and has four more rounds, each by twins alone. A
round's floor for setup is the worst slack of the flip-flop, macro and output endpoints,
the lockup latches left out: a lockup latch reads 0 while it borrows, so a floor taken over
the whole design was 0, and in run 26 the spread round kept a faster clock buffer above
st_merge_slot[0]_reg that took its setup at SS from over 7 ps to 4.7 ps, under the
block's 5 ps target for flip-flops and macros.

- Port window. A port register within 6 ps of the window's edge (5% of the period from the
  mean register arrival, at any corner) has the clock buffers above it, up to three levels
  from its leaf, swapped one at a time to the faster twin when late or the slower when
  early. A swap stays if the register comes nearer the mean, no more port registers below
  the swapped buffer stand near the edge, and setup and hold keep their floors. The tree
  stage judges the window on placement parasitics, and routing moved the keystream
  buffer's gated branches up to 54 ps later against the mean (run 13).
- Hold by the clock. A hold miss that the data-path swaps leave has the clock buffers above
  its register, up to two levels from the leaf, swapped to their faster twins, so that the
  register is clocked earlier. A swap stays on the same terms as a port-window swap. The
  hold round also takes the lockup latches' D pins, which the setup round leaves out since
  they read 0 while they borrow.
- Spread. A register more than 44 ps from its group's mean at SS has the clock buffers
  above it, up to two levels from its leaf, swapped to the faster twin when late or the
  slower when early. A swap stays if the register comes nearer the mean, no register below
  the buffer leaves the band, and the terms of the other rounds hold. A group still wider
  than 88 ps after the round gets a second one whose band starts 88 ps before its latest
  register, so that its early registers come later where its late ones cannot come
  earlier (run 15's group 1 ended at 90.6 ps with its latest register's leaf buffer and
  parent already at SLVT).
- Slew. A driver whose pin comes within 3% of its slew limit at any corner, or above
  285 ps, takes its faster twin where that lowers the slew and hold keeps its floor.

Every swap is timed in the functional constraints, and the trees are shared by shift. The
swapped design is therefore timed again in the sign-off shift constraints at SS and FF, one
session a corner, and every swap on a shift hold path under 7 ps (its data cells and the
clock buffers above both of its registers) is undone. The stage stops if shift hold stays
under 5 ps. Run 12 lost 46.5 ps of shift hold to a repair that timed one mode.

Hold checks that the repair leaves in the tree and route stages get a delay cell in front of
the first pin back from the endpoint whose setup slack has room for it: HB4xp67 above
100 ps, HB3xp67 above 70 ps and HB2xp67 above 55 ps. The m_axis_tready selects need this:
their D pins have little setup slack from their registered inputs, and their select pins,
which only the port reaches, have 70 to 79 ps (run 13).

``make signoff`` builds the design to GDS, runs the sign-off command whole and then each own
check on the final database and netlist. Every step runs even when an earlier one fails, and
the target fails at the end if any step failed or any sign-off check failed outside
signoff/pending. The own checks are these:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Pass condition
   * - Floorplan
     - Utilization within 1 point of 46% of the core with cells, taps and macros (fill left
       out; at most 46.5% before the tree), outline 1.4:1, keep-outs, macro orientation, pin
       sides, routing layers
   * - Scan
     - 24 chains within 5% of each other, no chain leaving its group, lockup latches on
       group 0's clock at the heads of groups 1 to 3, group sizes at most a quarter of the
       flops, backward crossings flop to flop over one boundary
   * - Chain description
     - The committed description equals the one generated from the final database
   * - Scan shift simulation
     - An alternating and a random pattern through every chain of the final netlist, with
       the group clocks staggered by the delay line
   * - Reset check
     - No control output unknown in the 256 cycles after a reset, in a four-state simulation
   * - Hold buffers
     - Cells inserted by hold repair under 8% of standard-cell area (taps and fill left out)
   * - SLVT share
     - At most 35% of standard cells
   * - Stagger
     - At least 250 ps between adjacent groups at the flops at SS, FF and TT, one corner a
       session, with 5% OCV and the shared line credited up to the earlier group's tap
   * - Shift workload IR
     - Static drop of each rail at most 3% at 1.25 times the power of the alternating shift,
       fed only at the bumps of the SoC map, with the macro powers added
   * - Feed points
     - The committed sign-off feed points follow from the bump map and the M9 straps

``make check-selftest``, ``make check-layout-selftest`` and ``make check-ir-selftest`` show
each of these checks failing on a bad input.

.. list-table:: Figures so far
   :header-rows: 1
   :widths: 40 22 38

   * - Figure
     - Value
     - Source
   * - gcmp256_gbps
     - 20.57 (3,584 cycles per 512 blocks)
     - Bench on RTL, +test=workload
   * - tag_latency_cycles
     - 19
     - Bench on RTL, +test=latency
   * - Latency with the payload right behind the header (no bound)
     - 352 cycles
     - Bench on RTL, +test=latency
   * - Standard cells after synthesis
     - 46,502 plus 11 macros
     - Sign-off size check, run 16
   * - Standard cells on the routed design
     - 52,727 (7,413.4 um2), without taps, fill and the macros
     - Own layout check, run 16
   * - Hold cells and SLVT share on the routed design
     - 6.02% of cell area, 17.3% of cells
     - Own checks, run 16
   * - Stagger, smallest pair
     - 312.2 ps at FF, groups 1 and 2
     - Own check, run 16
   * - Clock insertion at the registers, mean at SS, TT and FF
     - 361.9, 272.9 and 222.6 ps
     - Own clock insertion report, run 16
   * - Functional power at TT
     - 50.94 mW, of which 18.4 mW the macros' fixed figures
     - Sign-off power run, run 16

Synthesis picks each cell's threshold for its path. Since XNOR2xp5 and XOR2xp5 were
allowed (run 15), it maps most two-input XNOR gates to the SLVT XNOR2xp5, which is smaller
than the LVT XNOR2x2 it replaced, and SLVT came to 17.3% of cells in run 16. The share (at most 35%)
is watched from the first placement. Hold buffers are budgeted at about 6% of cell area against
the 8% cap. The 1,110 macro inputs left after the write masks are tied off have 50 ps of
hold at every corner, which costs about two buffers a pin, about 5% of cell area if the
macros are clocked with the flops. HB delay cells are allowed for hold, and the macro clock
pins are placed on the register tree after clock tree synthesis and clocked early enough to
remove most of that. Scan hold and the backward crossings take the rest.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Size
     - Value
     - Set by
   * - GCMP-256 rate
     - 20.57 Gbit/s
     - One block per 14/U cycles at U = 2
   * - Keystream buffer
     - 8 blocks
     - Credit loop of 32 cycles at 7 cycles a block, plus job changes
   * - Job queue
     - 2 jobs
     - Ring starts the next MPDU while the merge finishes the current one
   * - Status queue
     - 8 entries
     - Slot reads outstanding during a PPDU
   * - Rate-buffer threshold
     - 512 bytes
     - 400 cycles of stall at the PHY rate against about 110 for a key install
   * - rst_n low time
     - 16 cycles
     - 8 cycles of unit reset, reset stages added in timing closure

Throughput
~~~~~~~~~~

A GCMP-256 block spends 2R = 28 cycles in the ring and four blocks are in flight, so the
ring delivers one block per 14/U = 7 cycles, or 128 bits x 1.125 GHz / 7 = 20.57 Gbit/s.
GCMP-128 gives one block per 5 cycles, 28.8 Gbit/s. Against the 11.5 Gbit/s PHY that is a
margin of 1.79, which pays for J0 (one block per MPDU) and for key installs. The bench
measures 512 blocks inside one MPDU. The minimum of 20.55 Gbit/s corresponds to 3,587.7
cycles, so it allows only the few cycles of the measurement window (see `Sign-off`_ for the
RTL's figure).

Keystream buffer
~~~~~~~~~~~~~~~~

A credit leaves the injector with its block and comes back when the merge pops the entry.
The shortest loop is 28 cycles in the ring, one to write the entry, one for the merge's pop
register, one for the pop to cross into group 1 and one for the credit to cross into group
2, 32 cycles in all. At one block per 7 cycles the ring needs at least five credits. Four
would cap it at one block per 8 cycles, 18 Gbit/s. Eight credits let the merge hold each
block up to 24 cycles longer, which covers a job change, where the merge spends several
cycles on the MAC header, GCMP header and MIC without popping while the next job's J0 and
first blocks leave the ring.

Job queue
~~~~~~~~~

A job entry is freed only once both sides have passed it, because a dropped job can finish
in the merge before the AES core takes it. The AES side passes it when job_aes_take lands in
group 3. The merge side passes it when the merge has sent the MIC and job_merge_done has
crossed back to group 3, through relays in groups 1 and 2 and the landing flop. Until then
the merge side still shows the finished record, so the merge holds off for 4 cycles after
job_merge_done before it accepts the next one.

A single entry would leave the ring idle from the last injection of each job until the merge
finishes it, about 50 cycles per MPDU. With two entries the core takes the next job as soon
as it has injected the last block of the current one. A third entry would let the ring run
further ahead on streams of short MPDUs, which already stay above the PHY rate with two, as
follows.

For a stream of short MPDUs of n payload blocks, the third job can be pushed only when the
first one finishes, about 51 cycles after the first job's last injection, so two MPDUs take
about 7n + 51 cycles. A GCMP-256 MPDU with a 24-byte header and no payload gives 48 output
bytes per about 26 cycles, 1.9 bytes a cycle, and one with a one-block payload gives 2.2
bytes a cycle. Both are above the PHY's 1.28 bytes a cycle.

A record holds about 160 bits, and each entry also carries rk0 and H (256 bits). The end
records need no more than the four entries they have, because an MPDU whose job cannot be
pushed stalls the ingress before its input ends.

Status queue
~~~~~~~~~~~~

Status packets go out only between PPDUs, so events raised during a PPDU wait. In normal
operation the only events are slot reads, which the queue manager issues and can pace, and a
queue manager that keeps at most eight slot reads outstanding never loses one. Drops and
aborts are faults and can come in bursts (a key delete inside a long aggregate drops every
later MPDU of that slot), so the queue keeps the first eight and counts the rest. The count
is eight bits and saturates. Eight entries of 74 bits cost about 600 flops.

Events come from two sources, each in its own order. Every stream-ordered event of the front
end leaves through the PN pipeline (drops 0x10 to 0x12, slot read 0x01, and 0x30, 0x31 and
0x32), so the front end is one ordered source. The merge is the other and raises aborts as
each aborted MPDU finishes. Order within a source is kept, and order between the two is
free. When both push in one cycle the merge's event goes first, because its MPDU is older,
and with one entry left the front end's event is the one counted as lost.

Reset length
~~~~~~~~~~~~

Both edges of rst_n pass through the same synchroniser, and in functional mode the four
group reset registers take the same edge of clk. Every group therefore enters and leaves
reset together, and every unit is held in reset for as many edges as rst_n is sampled low,
at least 16, while every unit requires only 8.

The capture registers of backward crossings and the relays carry no reset, because a reset
would put logic on the crossing. Their sources are reset, so after one edge per flop of the
chain they hold their sources' reset values, and since all groups leave reset on one edge
they still hold them when reset ends. The deepest chain is 4 flops (the read pointers and
job_merge_done through both relays into group 3), well inside the 8 cycles. The 16 cycles
leave margin for register stages the reset distribution may gain during timing closure.
