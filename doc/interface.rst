Glandon-PPE interface
=====================

Glandon-PPE takes one 576-bit header per cycle from the parser on ``in_*``,
passes it in order through 16 microcoded stages and eight table lookups, and
hands it to the traffic manager on ``out_*``. There is no backpressure in
either direction. Configuration travels in-band in the same stream. This page
gives everything that you can see at the ports, with the rules that a
verification environment needs. The sizes quoted assume ``STAGES_PER_TILE`` =
2 (the value set by trial synthesis). Where a figure depends on it, the
formula is given too, with S for ``STAGES_PER_TILE``.

Ports of ppe_top
----------------

=============  =====  =====  ==========================================================
Port           Dir    Width  Description
=============  =====  =====  ==========================================================
``clk``        in     1      Clock, 1.125 GHz in functional mode, 200 MHz in scan shift
``rst_n``      in     1      Reset, active low, may change at any time (section Reset)
``in_valid``   in     1      A header is offered on ``in_data`` in this cycle
``in_data``    in     576    Header word (window and metadata)
``out_valid``  out    1      A header is delivered on ``out_data`` in this cycle
``out_data``   out    576    Header word
``scan_en``    in     1      Scan shift enable, held low in functional mode
``scan_in``    in     8      Scan chain inputs
``scan_out``   out    8      Scan chain outputs
=============  =====  =====  ==========================================================

Every output is driven directly by a flip-flop (``scan_out`` once the chains
are stitched; before scan insertion it is tied low). ``in_valid`` and ``in_data``
are sampled on the rising edge of ``clk``. ``out_data`` is undefined in a cycle
in which ``out_valid`` is low.

Stream word
-----------

Bits 511:0 of the word are the 64-byte header window. Window byte ``k`` is
bits ``8k+7:8k``. Bits 575:512 are the 64-bit metadata word ``M``, whose bit
``i`` is word bit ``512+i``.

The header's first byte is window byte 0, in the lowest byte lane, and the
header continues upward from there. The parser must deliver it so and the
traffic manager receives it so. A header field of network order, most
significant byte first, therefore has its most significant byte in the lowest
window byte that it covers.

=======  ==================  ===================================================
M bits   Field               Meaning
=======  ==================  ===================================================
1:0      kind                0 data, 1 configuration write, 2 configuration
                             read, 3 reserved
4:2      profile             Selects the instruction in each stage (data)
5        target              0 microcode, 1 lookup table (configuration)
10:6     stage count         Relative stage address (configuration)
14:11    table count         Relative table address (configuration)
17:15    word index          Microcode word, 0 to 7 (configuration)
25:18    bucket              Table bucket, 0 to 255 (configuration)
26       entry               Table entry 0 or 1 (configuration read)
31:27    reserved            Carried unchanged
63:32    result word         Written by microcode and by the egress merge
=======  ==================  ===================================================

Bits 1:0 and 31:5 are the protected fields. Only the count decrements
described below change them, and only in configuration packets. Nothing that
microcode or table contents hold can change the kind, the target, the word
index, the bucket, the entry or the reserved bits, or decide whether a header
is delivered.

A packet of kind 3 passes every stage, every lookup and the egress unchanged.
It executes no microcode, causes no table access and its counts are not
decremented.

Data packets
------------

A data packet visits stages 0 to 15 in order. In each stage the profile (M
4:2, as the packet arrives at that stage) selects one of the stage's eight
64-bit instruction words, and the instruction runs once on the packet. The
last stage of each tile (stages 1, 3, ..., 15) also forms a 44-bit lookup key
and sends it to the lookup engine that follows the tile. The result of that
lookup is an operand of the next tile's first stage (stages 2, 4, ..., 14).
The result of lookup 7 is merged into the metadata at egress.

Instruction word
~~~~~~~~~~~~~~~~

========  ============  ===========================================================
Bits      Field         Meaning
========  ============  ===========================================================
5:0       offset A      Byte offset of field A
11:6      offset B      Byte offset of field B
17:12     offset D      Byte offset of the write-back field
21:18     operation     ALU operation, table below
23:22     operand       Second operand X: 0 field B, 1 immediate, 2 lookup result,
                        3 zero
25:24     write-back    0 none, 1 field at offset D, 2 metadata, 3 none
28:26     next profile  New profile for a metadata write-back
31:29     reserved      Ignored
63:32     immediate     32-bit immediate
========  ============  ===========================================================

A field at byte offset ``o`` is the 32-bit value made of window bytes ``o``,
``o+1``, ``o+2`` and ``o+3``, each taken modulo 64. Offsets 61 to 63 therefore
wrap to the start of the window. Fields A and B are extracted from the window
as the packet arrives at the stage. The operation code sets the byte order in
which a field is read:

- Codes 0 to 12 read a field with byte ``o`` as its least significant byte
  (little-endian). The window is rotated right by ``8o`` bits and bits 31:0
  are taken.
- Codes 13 to 15 read a field in network order, with byte ``o`` as its most
  significant byte and byte ``o+3`` as its least significant byte. This
  applies to A, and to X when X is field B. The immediate and the lookup
  result are numbers in either case.

Network order was added in release 1.2. Codes 0 to 12 cannot add to, subtract
from or compare in one instruction a field of more than one byte that the
header holds in network order, because they take its bytes in the reverse
order of significance.

The lookup result operand is ``{hit, 11'b0, result[19:0]}`` of the lookup that
precedes the tile, as delivered on ``res_*``. It is zero in tile 0, in every
stage of a tile but the first, and whenever ``res_valid`` was low for the
packet. A lookup that reads a bucket that was never written returns an
undefined hit and result.

=====  ======  ==========================================================
Code   Name    Result R (A is field A, X the second operand)
=====  ======  ==========================================================
0      ADD     A + X, modulo 2^32
1      SUB     A - X, modulo 2^32
2      AND     A & X
3      OR      A | X
4      XOR     A ^ X
5      SHL     A shifted left by X[4:0]
6      SHR     A shifted right by X[4:0], zeros in
7      MOVE    X
8      PASS    A
9      MIN     the smaller of A and X, unsigned
10     MAX     the larger of A and X, unsigned
11     EQ      1 if A equals X, else 0
12     LT      1 if A is below X, unsigned, else 0
13     NADD    A + X, modulo 2^32, fields in network order
14     NSUB    A - X, modulo 2^32, fields in network order
15     NLT     1 if A is below X, unsigned, else 0, fields in network order
=====  ======  ==========================================================

In release 1.1 codes 13 to 15 gave PASS. A program that used them as PASS
must use code 8.

A 16-bit field in network order at offset ``o`` is the upper half of the
32-bit field read at ``o``, and the two bytes after it form the lower half.
Use the immediate shifted left by 16:

- To add ``k`` to the field, use NADD with X = ``k << 16`` and write back at
  ``D = o``. The carry out of bit 31 is dropped, so the field wraps modulo
  2^16 and the two bytes after it are written back unchanged.
- NSUB with X = ``k << 16`` subtracts alike.
- NLT with X = ``b << 16`` gives 1 exactly when the field is below ``b``,
  whatever the two bytes after it hold. For a range ``lo`` to ``hi``, a field
  is inside when NLT with ``lo << 16`` gives 0 and NLT with
  ``(hi + 1) << 16`` gives 1. For ``hi`` = 65,535 leave the upper test out,
  because every field passes it, and ``(hi + 1) << 16`` would wrap to 0.

For example, a TCP destination port at offset 36 of the window is tested
against the bound 1,024 with code 15, X = immediate ``0x04000000``.

Write-back:

- Field (1): window bytes ``D`` to ``D+3``, modulo 64, are replaced by R. With
  codes 0 to 12 byte ``D`` takes R[7:0]. With codes 13 to 15 byte ``D`` takes
  R[31:24] and byte ``D+3`` takes R[7:0], so the result is written back in
  network order. The rest of the word is unchanged.
- Metadata (2): M 63:32 is replaced by R and M 4:2 by the next-profile field.
  Every other metadata bit is unchanged. R is written as a number with every
  code.
- None (0 or 3): the packet leaves the stage unchanged.

A microcode word that was never written holds an undefined value. A data
packet that uses it leaves with undefined window, profile and result word, but
it is still delivered, in order, with its kind and valid intact.

Lookup key and hash
~~~~~~~~~~~~~~~~~~~

The last stage of a tile forms the key ``K = {B[11:0], A[31:0]}`` (44 bits)
from the fields A and B that its own instruction extracts, and sends it with
``key_op`` = lookup for every data packet. The key always takes A and B with
byte ``o`` as the least significant byte, as codes 0 to 12 read them, whatever
the instruction's code. The engine reads bucket

``h(K) = K[7:0] ^ K[15:8] ^ K[23:16] ^ K[31:24] ^ K[39:32] ^ {4'b0, K[43:40]}``

A bucket is 128 bits. Entry ``e`` is bucket bits ``64e+63:64e``; within an
entry, bits 43:0 are the tag and bits 63:44 the result. The lookup hits if the
tag of either entry equals K. If both match, entry 0 wins. On a hit the
engine returns ``hit`` = 1 and the entry's result; on a miss ``hit`` = 0 and
result 0.

An entry that is not in use must hold a tag that cannot match. For bucket
``b`` use the empty tag ``E(b) = {36'b0, b ^ 8'h01}``: its hash is ``b ^ 1``,
never ``b``, so no key that reads bucket ``b`` can equal it. A table cleared
with this value returns a miss for every key, key 0 included. A table cleared
with zeros is not empty: key 0 hashes to bucket 0 and then hits.

Egress merge
~~~~~~~~~~~~

Each data packet leaves with M 52:32 replaced by ``{hit, result}`` of lookup
7, that is M[52] = hit and M 51:32 = result. M 63:53 keeps the value that
microcode left there.

Configuration packets
---------------------

A configuration packet (kind 1 or 2) addresses one microcode word of one stage
or one bucket of one table, chosen by its target bit. Because the eight tiles
are one netlist, the address is relative:

- Every stage decrements the stage count (modulo 32) of every configuration
  packet that passes it. A stage acts on a packet whose target is microcode
  and whose stage count is zero on arrival at the stage.
- The last stage of every tile decrements the table count (modulo 16) of every
  configuration packet that passes it. It acts on a packet whose target is
  table and whose table count is zero on arrival at that last stage. Lookup
  ``i`` follows tile ``i``, so a table count of ``i`` addresses table ``i``.

The counts are one bit wider than the number of stages and tables, so a count
that has passed zero never returns to it. A packet with a stage count of 16 to
31, or a table count of 8 to 15, addresses nothing and passes with no effect
other than the decrements. The count that the target bit does not select is
ignored, whatever its value.

At egress a configuration packet has its stage count decreased by 8S (16) and
its table count by 8 (modulo the field size). Its window is unchanged except for
the response field of a read. Configuration packets never execute microcode,
and the egress merge does not touch them.

======================  ===============================================================
Packet                  Effect
======================  ===============================================================
Microcode write         Word ``M 17:15`` of the addressed stage becomes window bits 63:0
Microcode read          Window bits 511:448 (the response field) become that word
Table write             Bucket ``M 25:18`` of the addressed table becomes window bits
                        127:0, both entries at once
Table read              The response field becomes entry ``M[26]`` of bucket
                        ``M 25:18`` of the addressed table
======================  ===============================================================

A read whose address matches nothing leaves the response field as the packet
carried it. A read of a microcode word or bucket that was never written
returns an undefined value. The fields that the target bit does not select
(the word index of a table packet, the bucket and entry of a microcode
packet) are ignored. A lookup never changes a table, even when its key is
undefined because it came from unwritten microcode. Every read response travels in its own packet, so responses leave
egress in the order in which the reads entered.

Requests that meet
~~~~~~~~~~~~~~~~~~

The pipeline never reorders or stalls, so each case below has one outcome.

- A microcode write and the next packet using that word: the store is written
  as the write passes the stage, so the packet in the very next slot (and every
  later one) executes the new word.
- Two writes to one microcode word: the later packet's value remains.
- A microcode write and a read of that word in the next slot: the read returns
  the new value.
- A table write and a lookup or read of that bucket in the next slot: the
  lookup and the read see the new bucket.
- Two table writes to one bucket: the later packet's bucket remains. A write
  replaces all 128 bits; there is no partial write.
- A packet that addresses a stage or table that does not exist: no effect,
  and the packet is delivered with its counts decremented.
- Table writes and reads use the slot of the packet that carries them: a
  configuration packet takes no cycle from a data packet, and the data packet
  behind it is looked up in its own slot.

Latency
-------

A header sampled at ``in_*`` on rising edge ``E`` is presented on ``out_*``
after rising edge ``E + 8(5S+1) + 4``, which is ``E + 92`` for S = 2 (``E +
52`` for S = 1). Headers leave in the order in which they entered, one per
cycle at most, and every accepted header leaves exactly once, unless a reset
discards it (section Reset). A run of headers on consecutive cycles leaves on
consecutive cycles, so throughput is one header per cycle.

Internally a stage holds a header five cycles (the last stage of a tile six,
with the exit register), and a lookup takes exactly six register steps from
the key flop of one tile to the result flop of the next.

Reset
-----

``rst_n`` is the only reset and ``clk`` the only clock, so a reset acts on the
whole pipeline at once. ``rst_n`` is synchronized at the west end and
distributed through register stages to every unit, with the same depth to
each. ``clk`` must run while ``rst_n`` is low, because reset acts on its
edges. In functional mode ``clk`` runs without pause.

- Assertion: ``rst_n`` may fall at any time. Reset takes effect at every unit
  on the fifth rising edge after ``rst_n`` falls. Up to that edge the pipeline
  runs normally: headers leave egress as usual, and headers offered on the
  four edges before it are accepted and then discarded with the rest (the
  last item below says which configuration writes among them are kept). At
  that edge every header in flight is discarded, ``out_valid`` falls, and no
  lookup or table access is pending. A header offered on that edge is
  ignored.
- While in reset, ``out_valid`` is low and ``in_valid`` is ignored.
- Release: count as edge 0 the first rising edge at which the synchronizer
  samples ``rst_n`` high. A header offered with ``in_valid`` high at edge 6 or
  later is accepted. One offered at edge 5 or earlier is ignored.
- Hold ``rst_n`` low for at least eight cycles. A shorter pulse leaves the
  state of the pipeline undefined. The edge counts above assume
  that ``rst_n`` changes at least a setup time away from a rising edge; a
  change inside that window may be seen one edge later.
- Reset does not clear the microcode stores or the lookup tables. After power-up,
  their contents are undefined until written. A configuration write is kept
  if reset takes effect on or after the edge on which it reaches its store,
  and is lost otherwise. For a packet accepted on edge ``E``, that edge is
  ``E + 2 + (5S+1)t + 5j`` for a microcode write to stage ``j`` (0 to S-1) of
  tile ``t``, and ``E + 1 + (5S+1)t + 5S`` for a write to table ``t``
  (``E + 2 + 11t + 5j`` and ``E + 11 + 11t`` for S = 2).

Scan
----

In scan shift mode (``scan_en`` high, ``clk`` at 5 ns) the eight chains run from
``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` passes through tiles 0 to 7 in
order and then through the top level's own flip-flops. The scan flip-flops of
the kit have an inverting output, so a chain may invert: the order and
polarity are given by the chain report of each build. ``scan_en`` is held low
in functional mode. While it is high the functional behaviour is undefined.
After scan, the microcode stores, the lookup tables and the pipeline are
undefined: reset the block and write the microcode and the tables again.

Ports of ppe_tile
-----------------

The tile is hardened once and placed eight times. Its ports are registered at
the boundary: a flip-flop drives every output and every input feeds a
flip-flop. The only logic between is the synchronous reset of the valid bits
and the clock-gate enable that ``hdr_in_valid`` drives.

==================  =====  =====  =======================================================
Port                Dir    Width  Description
==================  =====  =====  =======================================================
``clk``             in     1      Clock
``rst_n``           in     1      Reset, active low, synchronous, registered once inside
``scan_en``         in     1      Scan shift enable
``hdr_in_valid``    in     1      Header from the previous tile or ingress
``hdr_in_data``     in     576    Header word
``hdr_out_valid``   out    1      Header to the next tile or egress
``hdr_out_data``    out    576    Header word
``key_op``          out    2      0 none, 1 lookup, 2 table write, 3 table read
``key_index``       out    8      Bucket of a write or read; zero for a lookup
``key_data``        out    128    Lookup: key in bits 43:0; write: bucket; read: entry in
                                  bit 0; other bits zero
``res_valid``       in     1      A lookup result or read entry for the header now at c3
``res_hit``         in     1      The lookup hit
``res_data``        in     64     Lookup: result in bits 19:0; read: the entry
``scan_in``         in     8      Scan chain inputs
``scan_out``        out    8      Scan chain outputs
==================  =====  =====  =======================================================

A header spends 5S+1 cycles in a tile. Count as edge ``T`` the edge on which
the tile's input register samples ``hdr_in_*``. The exit register is loaded on
edge ``T + 5S``, so the next tile samples ``hdr_out_*`` on edge ``T + 5S + 1``.
The key flops are loaded on edge ``T + 5S - 2`` and the engine samples
``key_*`` on edge ``T + 5S - 1``. For the header sampled on edge ``T``, the
tile samples ``res_*`` on edge ``T + 3``, six edges after the previous tile's
key flops were loaded. When ``key_op`` is none, ``key_index`` and ``key_data``
are undefined and the engine ignores them.

The read response of table ``i`` is written into the response field by the
first stage of tile ``i+1``, or by egress for table 7. Either recognises it as
a table read (kind 2, target 1) whose table count is 15 on arrival, that is,
one that passed zero in the tile before, while ``res_valid`` is high. Tile 0's ``res_*`` is
tied inactive by the top.

Lookup engine
-------------

``ppe_lookup`` takes ``key_*`` from the last stage of the tile before it and
returns ``res_*`` to the tile after it (or egress), exactly six register steps
after the tile's key flop: engine key register, SRAM address, read-data
register, compare register, result register, and the next tile's input
register. For lookup 7 the sixth step is the egress output register, which
merges the result. ``res_valid`` is high for lookups and reads, and low for writes and
empty slots. ``res_hit`` and ``res_data`` are zero whenever ``res_valid`` is
low, and ``res_hit`` is zero for a read.
