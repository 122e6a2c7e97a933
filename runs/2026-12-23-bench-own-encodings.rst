Testbench: encodings from the interface guide, and keys of all 44 bits
======================================================================

A one-line fault in the RTL's package passed every test of CI:

::

   rtl/ppe_pkg.sv, line 75
   old: localparam logic [3:0] ALU_XOR = 4'd4;
   new: localparam logic [3:0] ALU_XOR = 4'd5;

With it, code 4 falls to the ALU's default (PASS) and code 5 gives XOR in
place of SHL, which the ports of ``ppe_top`` show for any data header whose
instruction uses either code. The testbench and the reference model imported
``ppe_pkg`` for their encodings, so the model moved with the RTL: the bench
wrote code 5 for XOR, and the model computed XOR for code 5, as the faulty
RTL did. The sign-off command's mutants are a draw of 50 single-bit
changes over the whole RTL, and this change is not among them.

Fix
---

The bench and the model now import ``tb/ppe_interface_pkg.sv``, whose values
are typed from the interface guide (sections Stream word, Instruction word,
Lookup key and hash, Configuration packets), and never ``ppe_pkg``. The
release 1.2 patch of the bench adds codes 13 to 15 to that package. The
four-state and latency checks still read ``ppe_pkg``, since they watch
registers inside the design, and take the model through it.

A probe of the whole package (below) then showed that every lookup key of
the bench lay below 16, so that only ``K[7:0]`` reached the hash and five
faults that drop one term of it passed. The run ``config_all`` now ends
with 64 data headers whose eight keys are drawn from all 44 bits. Each key's
own bucket is written just before it with a hit in entry 0, in entry 1, in
both, or a miss. The words of profile 2 form the key of tile ``t`` from
window bytes ``8t`` to ``8t+5``, and the first stage of the next tile writes
the lookup operand over bytes ``8t`` to ``8t+3``, so that every result
reaches egress. It is part of ``config_all`` and not a run of its own,
because the sign-off command allows a bench twelve runs at most and release
1.2 has twelve. A run ``wide_keys`` was tried first and the command's design
check failed the ECO top on it (``fail bench/runs: 13 runs (at most 12)``).

No RTL, constraint or layout changed. A check of the ports' widths in the
bench was also tried and taken out, because the sign-off command's design
check refuses a bench that reaches inside ``dut``
(``fail bench/inside: 8 places where the bench reaches inside the design``).

Runs
----

The probe wrote every one-line value fault of ``rtl/ppe_pkg.sv``: each
localparam one above its value (codes modulo their width), each integer one
below as well, and the hash with each of its six terms left out, 148 faults
in all. Each ran the ten runs of release 1.1's bench in the simulator on
RTL until the first failure. The probe was a scratch script and is not
committed, since the sign-off command's mutants are the project's mutant
check. Release 1.2's RTL was probed on three faults alone.

=====================================================  ======  ========
Bench                                                  Failed  Passed
=====================================================  ======  ========
Encodings from ``ppe_pkg`` (commit 19d1a0b)            52      96
Encodings from the interface guide                     112     36
and keys of all 44 bits in ``config_all``              118     30
=====================================================  ======  ========

The fault of the report now fails all ten runs, the first at
``smoke``::

   BENCH FAIL test=smoke edge=2345 time=2087050: header 2232 accepted at edge 2253 differs at egress

The hash faults fail ``config_all`` at edge 585. On release 1.2's patched
RTL, ``ALU_XOR`` at 5, ``ALU_NADD`` at 14 and ``ALU_NLT`` at 12 each fail
``smoke``, and the last two also fail ``network``, where the old bench
passed them.

Three faults that the old bench failed now pass: ``STAGES`` plus one,
``BUCKET_BITS`` plus one and ``META_BITS`` plus one. The old bench failed
them only because it changed its own expectations with the package. They
are among the 30 below.

What still passes, and why
--------------------------

The 30 faults that pass fall in three groups. None was seen at a port, and
none was proved equal by a formal tool; the reasons come from reading the
RTL.

- 18 change a value that no RTL module reads, so the design is the same:
  ``ALU_PASS``, ``OPERAND_ZERO`` and ``WRITEBACK_NONE`` (the default arms
  give these), ``KIND_RESERVED``, ``BUCKETS``, ``STAGES``, ``LOOKUP_STEPS``,
  ``PIPELINE_LATENCY``, ``TILE_CYCLES``, ``STAGE_CYCLES``,
  ``RESET_ACCEPT_EDGE``, ``RESET_SYNC_STAGES`` and ``RESET_TREE_STAGES``
  (the latency and four-state checks read some of these, and fail when the
  RTL disagrees with them).
- 8 widen a signal inside the top by one bit that is cut off or never read:
  ``BUCKET_BITS`` (the extra address bit is M[26], dropped at the SRAM's
  8-bit address pin), ``BUCKET_WORD_BITS`` and ``KEY_DATA_BITS`` (a bit
  beyond the 128 of the SRAM's data pins and of the entries),
  ``INSTR_BITS`` (word bit 64 is stored but neither decoded nor read back
  in the 64-bit response field), ``RESULT_WORD_BITS`` and ``RES_DATA_BITS``
  (the extra bit falls outside the metadata or is truncated into the
  64-bit response field), ``WORDS_PER_STAGE`` (a ninth word that a 3-bit
  profile never selects), and ``RESPONSE_BITS`` (the response field grows
  onto M[0], which a read response writes with 0 only in a read packet,
  whose M[0] is 0 already).
- 4 change the width of a port of ``ppe_top``: ``WORD_BITS`` and
  ``META_BITS`` plus one (``in_data`` and ``out_data`` of 577 bits) and
  ``SCAN_CHAINS`` plus or minus one. A connection of another width is only
  a warning in simulation, and the bench may not read a port's width from
  inside ``dut``. This is listed as a weakness of the testbench. Whether
  the flow's floorplan and scan check or the views' read-back would stop
  them was not tried.

Sign-off of the changed bench
-----------------------------

``make ci-function`` in the working checkout: lock, design, bench (ten runs),
coverage and mutants of ``ppe_top`` passed, as did the same of
``ppe_top_eco`` with twelve runs. The two survivors of sign-off's mutants in
lookup engine 2 remain. The runs on the routed netlists are in record
2026-12-23-make-signoff.
