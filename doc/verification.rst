TXSEC verification notes
========================

The self-checking testbench drives the block at its ports against the reference model, in
eleven runs selected by +test (the sign-off bench runs every one on the RTL and on the
netlists). The sign-off command draws mutants of the RTL and runs the bench on each. We keep
a mutant that survives as a listed weakness, or give the bench a better test, and never change
the design to remove one.

Surviving mutants
-----------------

Two survivors of the first draw changed only timing at the ports, and the bench now checks
that timing.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - What the ports show
     - Caught by
   * - u_config.since_push[0] stuck at 0 in the saturation test
     - The idle report is trusted in one cycle of four, so an install into an idle block holds
       s_axis up to 3 cycles longer
     - +test=config: every install of one cipher into an idle block holds s_axis equally long
   * - u_relay_fifo2.q[3], bit 0 of the returned FIFO read pointer, stuck at 0
     - The ingress FIFO reports itself full one word early while its read position is odd
     - +test=framer: two 4096-byte MPDUs behind a stalled framer fill the block to the same
       beat from either parity of the read position

Both checks compare rounds of one run with each other, and each was seen to fail on a copy of
the RTL with its mutant written in by hand. *TXSEC interface* states neither property as a
port rule.

Four mutants survive the draw of release 1.3, and we list them as weaknesses of the bench.

- g_scan_out[0].u_gate.enable_i stuck at 0 (the scan_out enable at one gate's pin). That
  scan_out port then stays 0 in test too. The locked bench holds scan_mode at 0 and never
  reads scan_out, so no run of it can see the port. The scan shift simulation and the
  secure entry test, which shift through every chain of the netlist, fail on it.
- u_aes.u_bank3.ce stuck at 1 at the clear's override (u_bank0 in the draws before 1.3).
  The bank then also reads in every cycle in which it would be idle. Its output is used only in the cycle after a read that its user asked for
  (unit 1's round key, the rk0 capture and the whitening of the H block), and those reads
  are unchanged, so only power changes.
- '~h_current[e]' inverted in h_ready. h_ready then differs only while the entry's job is
  on the AES side and not yet taken. The GHASH unit waits for a job's H only after the merge
  has accepted the job, and the merge accepts it only after finishing the job ahead, which
  needs every block of that job out of the ring. By then the AES core has taken the job,
  and a job pushed into an idle block is fetched and taken before the GHASH unit waits. No
  output changes.
- 'h_capture && capture_entry == e' inverted in the h_loaded update. H then counts as
  loaded one cycle after its capture, so a job whose rk0 is read a cycle after its H starts
  one or more cycles later, with the same bytes. This happens only with jobs back to back,
  where *TXSEC interface* bounds no timing. Its tag latency bound holds for an idle block,
  in which rk0 and H are read in the same cycle.

Scan and the macros
-------------------

The functional bench and the equivalence check both hold scan_en low, so neither sees what
the macros do in shift. The macro shift test (``make macro-shift``, and ``make eco-test`` on
the revision) runs on a final netlist with the scan shift simulation's clocking. It loads
the chains, writes a word into a round-key bank and an egress macro in one capture, shifts
every chain in full and reads both words back in a later capture. The middle shift's data
hold each macro's enables high at some of its 296 edges and write another word at the test
address. The test has two parts, each judged alone.

- Toggle. No macro clock pin may toggle during a shift.
- Retention. Both words read back unchanged after the shift.

On release 1.2's netlist both parts fail, and on release 1.2.1's both pass. A gate left half
done (SE tied low, ENA still on its old enable) fails the toggle part. The revision's
sign-off plants that fault on bank 1's gate, and its faults check passed in runs 19 and 21.

Secure test entry
-----------------

The secure entry test (``make secure-test``) simulates the netlist with Verilator and
kit cells built from their Liberty functions, so all four shift groups take the same edge
and the delay line's stagger is not modelled. The scan shift simulation, in Icarus with
the stagger, covers the shift itself. We list these limits of the test.

- The second key set is the complement of the first, so every key bit differs between
  the runs.
- The search for 32-bit key windows is a diagnostic. A window that the other run shows in
  the same place cannot depend on the key and is counted as a coincidence, so on a
  netlist that passes the comparison the search cannot fail alone.
- The test's clear drives scan_in so that every register ends at zero. A capture after
  it can start the key expander, which then writes a word that is not key material into
  each bank, so the banks read zero only up to the first capture.
- A flop left out of the clear behind kx_key's running clock gate reloads from cfg_data,
  which the clear empties, so the two runs stay equal. The test catches that fault only by
  an unload at the end of the clear, which checks that every flop holds what the clear
  shifted in.
- The bench reads flop values to build loaded states and to time part 3's entries. Every
  verdict comes from the ports.
- Part 7 compares the PN store through slot reads, not the macro's contents. Its entry
  install rewrites slot 32 with the fields it already held, so the part cannot tell whether
  that install's own write landed before entry. The store words of slots never installed
  are the simulator's zero contents, which mean nothing in silicon.
- On release 1.3's netlist the chain data written into the store was partly the same under
  both key sets (scan_in and control state), and only part 7's comparison with the reads
  before the session catches that share. The key window search found nothing there,
  because a status field holds a key fragment shorter than a window.

Tag latency and PHY rate
------------------------

``make latency-test`` runs a directed bench in two modes on one Verilator build. The locked
bench's latency run offers eight short payload lengths, and this bench offers every length.

- Latency. One MPDU alone in its PPDU (26-byte QoS data header, GCMP-256 then GCMP-128,
  payload 0 to 1,000 bytes) at the engine's rate with the framer ready every cycle. Every
  length with at least one payload byte must meet 20 cycles. Payload 0 is reported without
  a bound, because it has no payload word to count from.
- PHY rate. The packets of each PPDU are offered without gaps and a framer model takes at
  most 1.28 t + 8 bytes in the t cycles from the PPDU's first beat. m_axis_tvalid must not
  fall inside a started PPDU. The cases are single MPDUs of every payload length up to
  1,000 bytes, two-MPDU PPDUs with a closing MPDU of every payload up to 600 bytes, the same
  with a GCMP-256 key install between the two, early tlast and dropped closing MPDUs, and
  24-byte headers and mixed ciphers.

The latency mode fails on the start rule of release 1.3 (81 cycles at 465 payload bytes),
and the PHY mode fails on a rule that starts a PPDU at its last MPDU's first beat. Not
covered: PPDUs back to back without the block idling between them, MPDUs without PPDU
flags, headers other than 24 and 26 bytes, MPDUs over 1,026 bytes, framer pauses and a
GCMP-128 key install.

