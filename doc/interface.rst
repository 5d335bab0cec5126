.. ======================================================================
.. interface.rst: ports, registers and instruction word of the array
.. ======================================================================

==========================================
Packet-Filter Stage Array: Interface
==========================================

1 Overview
==========

The array (``bpf_array``) filters one packet header per ``clk`` cycle. A
packet enters on the ingress port with its 32-byte header window, its length
and a 16-bit handle, and leaves the egress port exactly ``ARRAY_LATENCY``
cycles later with its handle, rewritten window, verdict and redirect port.
Between the two it passes a chain of ``STAGES`` stages in eight tiles
(``bpf_tile``). Each stage executes one instruction word, which the host
writes over APB while the array is drained.

The sizes that follow from the package parameter ``ALU_STAGES`` are given in
the table below.

================== ============================== =========================
Name               Value                          At ``ALU_STAGES`` = 2
================== ============================== =========================
``TILE_STAGES``    ``ALU_STAGES`` + 1             3
``STAGES``         8 x ``TILE_STAGES``            24
``TILE_LATENCY``   4 + 2 x ``ALU_STAGES``         8 cycles
``ARRAY_LATENCY``  8 x ``TILE_LATENCY`` + 3       67 cycles
================== ============================== =========================

2 Packet state
==============

Every stage hands the next one a snapshot of the packet. The snapshot is the
only state that a packet has, so packets never interact, and the chain has no
stalls or flow control. Its fields are given in the table below.

========= ====== ===================================================
Field     Bits   Contents
========= ====== ===================================================
valid     1      qualifies the other fields
handle    16     carried unchanged from ingress to egress
pred      8      predicate bits P0 to P7, all zero at ingress
window    256    header bytes 0 to 31, byte 0 in bits 7:0
regs      640    R0 to R9, 64 bits each, R0 in bits 63:0
========= ====== ===================================================

At ingress R1 holds the packet length, zero-extended, and every other
register is zero. Register numbers 10 to 15 in an instruction read as zero,
and a write to them is dropped.

3 Instruction word
==================

3.1 Fields
----------

Each stage holds one 64-bit instruction word. The all-zero word is a
no-operation, and so is every word that this section does not define. The
fields are given in the table below.

========= ======== =====================================================
Bits      Field    Use
========= ======== =====================================================
7:0       opcode   class in bits 2:0, source in bit 3, operation in 7:4
11:8      dst      destination, first operand, or store base register
15:12     src      second operand, load base, or store data register
26:16     off      11-bit signed offset (loads and stores), or compare
                   target (bits 18:16 predicate number, 20:19 form)
29:27     gpred    guard predicate number
30        gpol     guard polarity: the guard passes when P[gpred] = gpol
31        guard    1 to guard the instruction, 0 to execute it always
63:32     imm      32-bit signed immediate
========= ======== =====================================================

The class and the ALU and compare operation codes follow eBPF's encoding.
The access length (section 3.5) and ALU64 END do not: ALU64 END takes its
byte order from the source bit, as in class ALU, and is not eBPF's
unconditional byte swap. The word has no room for eBPF's 16-bit offset
beside a guard and a 32-bit immediate, so the offset is 11 bits (-1,024 to
+1,023), which still reaches every byte of the window from any base register
value that the host compiler uses.

The classes are given in the table below. A stage of the wrong kind treats a
word of another kind's class as a no-operation.

======= ========= ================= =============================================
Class   Name      Stage             Action
======= ========= ================= =============================================
0       (none)    any               no-operation
1       LDX       packet access     dst = bytes at window[src + off]
2       ST        packet access     bytes at window[dst + off] = imm
3       STX       packet access     bytes at window[dst + off] = src
4       ALU       ALU               32-bit operation, result zero-extended
5       JMP       ALU               64-bit compare into a predicate
6       JMP32     ALU               32-bit compare into a predicate
7       ALU64     ALU               64-bit operation
======= ========= ================= =============================================

3.2 Guard
---------

An instruction executes when its guard passes: ``guard`` = 0, or
P[``gpred``] = ``gpol``, read from the snapshot that the stage receives. Let
g be 1 when the guard passes. A failed guard leaves the registers and the
window unchanged. Compares write their predicate in every case, as section 3.4
gives.

3.3 ALU operations
------------------

The second operand B is register ``src`` when the source bit is 1, and the
immediate when it is 0. In class ALU64 the immediate is sign-extended to 64
bits. In class ALU the operation works on bits 31:0 of A and B and the result
is zero-extended to 64 bits, byte swap aside. A is register ``dst``. The
operations are given in the table below; any other operation value is a
no-operation. Multiply, divide and modulo (2, 3 and 9) are not provided.

====== ======= =========================================================
Op     Name    Result written to ``dst``
====== ======= =========================================================
0x0    ADD     A + B
0x1    SUB     A - B
0x4    OR      A | B
0x5    AND     A & B
0x6    LSH     A << (B mod width)
0x7    RSH     A >> (B mod width), logical
0x8    NEG     -A (B is not used)
0xa    XOR     A ^ B
0xb    MOV     B
0xc    ARSH    A >> (B mod width), arithmetic
0xd    END     byte order of A, see below
====== ======= =========================================================

The width is 64 in class ALU64 and 32 in class ALU, so shift counts are
masked to 6 and 5 bits.

END takes its width w from the immediate: 16, 32, or 64 for any other value.
With the source bit 0 (to little-endian) the result is A's low w bits,
zero-extended. With the source bit 1 (to big-endian) the result is A's low w
bits with their byte order reversed, zero-extended. END behaves alike in both
classes and is not zero-extended by class ALU. For A = 0x8877665544332211,
le16, le32 and le64 give 0x2211, 0x44332211 and 0x8877665544332211, and
be16, be32 and be64 give 0x1122, 0x11223344 and 0x1122334455667788.

3.4 Compares
------------

Classes JMP and JMP32 compare A (register ``dst``) with B, chosen as in
section 3.3; in JMP the immediate is sign-extended to 64 bits, and in JMP32
only bits 31:0 of A and B are compared. The condition c is given in the table
below; any other operation value is a no-operation, which also leaves the
predicates unchanged.

====== ======= ==================================
Op     Name    c = 1 when
====== ======= ==================================
0x1    EQ      A = B
0x2    GT      A > B, unsigned
0x3    GE      A >= B, unsigned
0x4    SET     (A & B) is not zero
0x5    NE      A differs from B
0x6    SGT     A > B, signed
0x7    SGE     A >= B, signed
0xa    LT      A < B, unsigned
0xb    LE      A <= B, unsigned
0xc    SLT     A < B, signed
0xd    SLE     A <= B, signed
====== ======= ==================================

The compare writes predicate Pn, n = word bits 18:16, in the form given by
word bits 20:19, as given in the table below. The compare writes Pn whether
its guard passes or not, so nested and joined conditions need no extra
instructions.

====== ========= =========================
Form   Name      New Pn
====== ========= =========================
0      set       g AND c
1      and-into  Pn AND g AND c
2, 3   or-into   Pn OR (g AND c)
====== ========= =========================

3.5 Packet access
-----------------

The access length is opcode bits 7:5 plus one (1 to 8 bytes); opcode bits 4:3
are not used. The address a is the base register plus ``off`` sign-extended,
in 64-bit arithmetic that wraps. Byte i of the access (i from 0 to length - 1)
is at address (a + i) mod 2^64, and is inside the window when that address is
below 32. Bytes are little-endian: byte i is bits 8i + 7 to 8i of the value.
An access that wraps reaches the window: with a = -3, an 8-byte store writes
window bytes 0 to 4 with bytes 3 to 7 of its value.

- LDX writes ``dst`` with the bytes read, zero-extended. A byte outside the
  window reads as zero.
- STX writes the low bytes of register ``src`` into the window, and ST those
  of the immediate sign-extended to 64 bits. A byte outside the window is
  not written.

4 Tile ports
============

The ports of ``bpf_tile`` are given in the table below. Every ``out_`` port
is driven from a flip-flop, and every ``in_`` port is captured by a
flip-flop. ``in_`` ports are sampled on the rising edge of ``clk`` and
``out_`` ports change after it.

========================== ====== ========================================================
Port                       Dir    Function
========================== ====== ========================================================
``clk``                    in     main clock
``rst_n``                  in     synchronous reset, active low, from the array's reset pipeline
``in_valid``               in     snapshot valid
``in_handle[15:0]``        in     snapshot handle
``in_window[255:0]``       in     snapshot window
``in_pred[7:0]``           in     snapshot predicates
``in_regs[639:0]``         in     snapshot registers, R0 in bits 63:0
``out_valid``              out    snapshot valid, ``TILE_LATENCY`` cycles after ``in_valid``
``out_handle[15:0]``       out    snapshot handle
``out_window[255:0]``      out    snapshot window
``out_pred[7:0]``          out    snapshot predicates
``out_regs[639:0]``        out    snapshot registers
``cfg_wdata[63:0]``        in     instruction word to load
``cfg_we[ALU_STAGES:0]``   in     load strobe of each stage: 0 packet access, k ALU stage k
``scan_en``                in     scan shift enable; clock gates pass the clock while it is 1
``scan_in[N-1:0]``         in     scan chain inputs, N = ``TILE_SCAN_CHAINS``
``scan_out[N-1:0]``        out    scan chain outputs, tied low in the RTL
========================== ====== ========================================================

A snapshot presented with ``in_valid`` = 1 at rising edge n leaves with
``out_valid`` = 1 sampled at rising edge n + ``TILE_LATENCY``. While
``out_valid`` is 0 the other ``out_`` ports are undefined. The stage loaded
by ``cfg_we[k]`` at rising edge n executes the new word on every snapshot
that enters the tile at edge n or later. The result of a snapshot already
inside the tile at edge n is undefined (the array loads words only while it is
drained). Every stage whose ``cfg_we`` bit is 1 at an edge loads
``cfg_wdata``, so several stages can take one word at once, and a stage of
the other kind holds it as a no-operation. ``rst_n`` = 0 at an edge clears
every valid bit and sets every instruction word to the no-operation, and a
load at the same edge is lost.

5 Array ports
=============

The ports of ``bpf_array`` are given in the table below. Ingress and egress
are timed against ``clk`` and APB against ``pclk``, each budget counted from
its clock's mean arrival at the block's registers (specification, section
7.1). The two speed grades
are one layout and differ only in the period of ``clk``: the ports, their
pins, the ingress's 425 ps and the egress's 375 ps, and the latency in
cycles are the same at both, and the same as in release 1.2. Release 1.4
changes no port, pin or port budget of either level; its crosstalk
analysis shows no change at the ports beyond timing (integration notes,
section 6.2).

=========================== ====== =======================================================
Port                        Dir    Function
=========================== ====== =======================================================
``clk``                     in     main clock, 1.2 GHz (grade ``g1200``) or 1.0625 GHz
                                   (grade ``g1062``)
``rst_n``                   in     main reset, active low, asynchronous to ``clk``
``in_valid``                in     a packet is presented
``in_length[15:0]``         in     packet length in bytes, copied into R1
``in_handle[15:0]``         in     packet handle
``in_window[255:0]``        in     header bytes 0 to 31, byte 0 in bits 7:0
``out_valid``               out    a packet leaves
``out_handle[15:0]``        out    handle of the leaving packet
``out_window[255:0]``       out    rewritten window of the leaving packet
``out_verdict[2:0]``        out    verdict, from R0
``out_redirect[7:0]``       out    redirect port, R1 bits 7:0
``pclk``                    in     APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                 in     APB reset, active low, asynchronous to ``pclk``
``apb_sel``                 in     PSEL
``apb_enable``              in     PENABLE
``apb_write``               in     PWRITE
``apb_addr[11:0]``          in     PADDR, byte address
``apb_wdata[31:0]``         in     PWDATA
``apb_rdata[31:0]``         out    PRDATA, zero unless a read completes without error
``apb_ready``               out    PREADY
``apb_slverr``              out    PSLVERR
``scan_en``                 in     scan shift enable
``scan_in[N-1:0]``          in     scan chain inputs, N = ``ARRAY_SCAN_CHAINS``
``scan_out[N-1:0]``         out    scan chain outputs, tied low in the RTL
=========================== ====== =======================================================

5.1 Ingress and egress
----------------------

A packet is accepted at every rising edge of ``clk`` at which ``in_valid`` is
1 and the main domain is out of reset; there is no ready signal, so the
array accepts one packet every cycle. A packet accepted at edge n leaves with
``out_valid`` = 1 sampled at edge n + ``ARRAY_LATENCY`` (67), and
``out_valid`` is 1 for exactly one cycle per packet. Packets leave in the
order in which they entered.

``out_verdict`` maps R0 as given in the table below. Any other R0 value gives
0 (aborted).

====== ========== =========
R0     Verdict    Value
====== ========== =========
0      aborted    0
1      drop       1
2      pass       2
3      tx         3
4      redirect   4
====== ========== =========

While ``out_valid`` is 0 every egress output holds its last value.
``out_verdict`` and ``out_redirect`` are zero after a main reset until the
first packet leaves. ``out_handle`` and ``out_window`` are data qualified by
``out_valid``, and are undefined from a main reset until the first packet
after it leaves.

6 Register map
==============

6.1 Map
-------

The APB slave decodes the 12-bit byte address as given in the table below.
Every access is 32 bits wide and word-aligned; any other address, an address
with bits 1:0 not zero, and a read of a write-only word end with PSLVERR, and
a read so refused returns zero. Addresses of stages at or beyond ``STAGES``,
and misaligned addresses, are not mapped. Every access that does not need
the main domain ends without wait states.

=============== ============ ====== ================================================
Address         Name         Access Contents
=============== ============ ====== ================================================
0x000 + 8s      INSN_LO[s]   W      instruction word of stage s, bits 31:0 (staged)
0x004 + 8s      INSN_HI[s]   W      instruction word of stage s, bits 63:32 (commit)
0x100 + 8v      COUNT_LO[v]  RW     packet counter of verdict v, bits 31:0
0x104 + 8v      COUNT_HI[v]  RW     packet counter of verdict v, bits 63:32
0x180           STATUS       RW     status, see section 6.5
=============== ============ ====== ================================================

Stage s counts along the chain from 0 to ``STAGES`` - 1: stage s is in tile
s / ``TILE_STAGES``, and is that tile's packet-access stage when s mod
``TILE_STAGES`` is 0, else its ALU stage number s mod ``TILE_STAGES``. The
verdict v is 0 to 4, as in section 5.1.

6.2 Split 64-bit writes
-----------------------

A 64-bit word is written low word first. A write to a ``_LO`` address stages
the data with its address and sets the staged flag; it completes at once with
OKAY, also while the main domain is in reset, and replaces any earlier
staging. A write to a ``_HI`` address of the same word, with the staged flag
set, commits the high and staged low data together. A ``_HI`` write to any
other word, or with the flag clear, ends with PSLVERR and changes nothing. Every
``_HI`` write clears the staged flag, whatever its outcome, and ``presetn``
clears it. A write to ``STATUS`` or to an address that is not mapped, and
every read, leave the staged flag and the staged word unchanged. A main reset
leaves them unchanged too, so a ``_HI`` write after the reset commits a
``_LO`` word written before it.

A commit needs the main domain, and the APB slave inserts wait states until
the main domain answers. With neither reset low, a commit or a ``COUNT_LO``
read ends after at most 6 wait states at the rated clocks: 4 when every
synchronizer samples at once, one more when the ``pclk`` domain samples the
acknowledge an edge late, and one more when it samples the end of the
previous commit's or ``COUNT_LO`` read's acknowledge an edge late. A late
sample in the ``clk`` domain keeps the acknowledge within the same ``pclk``
period. It ends with PSLVERR, and changes nothing, in these
cases:

- the main domain is in reset when the commit starts, or the main reset
  reaches the APB slave while the commit waits for its answer;
- for ``INSN_HI``: the array is not drained, or ``in_valid`` is 1 at the edge
  at which the commit would apply.

A commit that is waiting when ``rst_n`` falls can also end with OKAY, and the
reset then clears the word that it wrote. Section 7.1 gives the bound.

The array is drained from the ``ARRAY_LATENCY`` + 1st edge after the last
accepted packet on; a commit at an earlier edge is refused. A packet accepted at any edge after the commit
is applied sees the new word in every stage, and a packet accepted at the
commit's own edge refuses it and sees the old word. An ``INSN_HI`` write that
ends with OKAY has therefore reached every packet accepted after its transfer
began, up to the next main reset. Counter commits are accepted whenever the
main domain is out of reset, also in live traffic.

6.3 Counters
------------

Each verdict has a 64-bit counter of the packets that left with it. It
increments once for each ``out_valid`` cycle with that verdict and wraps from
all ones to zero. A counter commit and an increment of the same counter at
the same edge load the written value, and the increment is lost. Counters are
zero after a main reset.

A read of ``COUNT_LO[v]`` takes the whole 64-bit counter in one ``clk``
cycle, returns bits 31:0 and freezes bits 63:32 with the counter's number in
the APB domain. A read of ``COUNT_HI[v]`` returns the frozen word at once
when it belongs to counter v, and ends with PSLVERR when it belongs to
another counter or nothing is frozen. The frozen word stays until the next
``COUNT_LO`` read or ``presetn``, so a 64-bit value read low word first is
consistent across a carry. A ``COUNT_LO`` read that ends with PSLVERR, such
as one during a main reset, leaves nothing frozen. Counter writes do not
change the frozen word.

A counter increments at the edge that samples ``out_valid`` = 1 at the egress
register's output, and a counter write is compared with the increment at
that edge. A ``COUNT_LO`` read taken at the edge of an increment of the same
counter returns the count before that increment. The host cannot see which
edge the read is taken at. It can rely on the value counting every packet
that left before the transfer's setup phase and none that left after the
transfer completed, and on its two words belonging to one count.

6.4 Instruction words
---------------------

Instruction words are write-only. After a main reset every stage holds the
no-operation.

6.5 Status
----------

``STATUS`` is held in the APB domain and is read with no wait states, also
while the main domain is in reset. Its fields are given in the table below.

====== ================ ====== ===================================================
Bits   Field            Access Meaning
====== ================ ====== ===================================================
0      MAIN_RESET       R      the main domain is in reset
1      RESET_SEEN       R/W1C  a main reset or ``presetn`` happened since the last
                               clear, so the program may have been lost
5:4    ALU_STAGES       R      ALU stages in a tile
15:8   STAGES           R      stages in the array
others                  R      zero
====== ================ ====== ===================================================

``RESET_SEEN`` is set to one by ``presetn`` and by every main reset, and a
write of one to bit 1 clears it. A write to ``STATUS`` never ends with
PSLVERR. Either reset sets the bit at every ``pclk`` edge while it lasts, and
this wins over a clear at the same edge, so a clear whose transfer starts before
``rst_n`` rises leaves ``RESET_SEEN`` at 1 once the main reset has ended. A
clear that the master holds through ``presetn`` is served after it, as
section 7.2 gives, and clears the bit.

``MAIN_RESET`` follows ``rst_n`` through a two-flop synchronizer in the
``pclk`` domain. Let rising edge k of ``pclk`` be the k-th after ``rst_n``
changes. A read whose setup phase ends at edge 2 or earlier returns the old
value, one that ends at edge 4 or later returns the new value, and one that
ends at edge 3 can return either.

6.6 Coincident requests
-----------------------

APB carries one transfer at a time, so two host accesses never meet. A host
access can meet packet traffic or a reset, and a staged or frozen word can
meet later accesses. The outcome of each case is given in the table below,
with the testbench run that checks it (``tile`` marks the tile testbench,
every other run is the array's). Where the outcome rests on the phase of a
synchronizer, the order is free within the bounds given in sections 6.2 to
7.2.

====================================================== ============================================== ======================
Case                                                   Outcome                                        Run
====================================================== ============================================== ======================
``cfg_we`` and ``rst_n`` = 0 at one edge               The reset wins and the load is lost            tile ``test=reset``
``cfg_we[k]`` and ``in_valid`` at one edge             The entering snapshot runs the new word        tile ``test=config``
Several ``cfg_we`` bits at one edge                    Each of those stages loads ``cfg_wdata``       tile ``test=config``
``INSN_HI`` commit and a packet at its edge            PSLVERR, the packet runs the old word          ``test=registers``
``INSN_HI`` commit and a packet at a later edge        OKAY, the packet runs the new word             ``test=registers``
Counter commit and an increment of that counter        The written value is loaded and the            ``test=counters``
                                                       increment is lost
Counter commit and an increment of another             Both take effect                               ``test=counters``
``COUNT_LO`` read and an increment of that counter     The count before the increment, with both      ``test=counters``
                                                       words from one count
``STATUS`` access and packet traffic                   No interaction, reads take no wait states      ``test=reset_traffic``
Counter commit or ``COUNT_LO`` read, fall of ``rst_n`` OKAY up to the bound of section 7.1, then      ``test=reset_sweep``
                                                       PSLVERR. Counters read zero after the reset.
                                                       A refused read freezes nothing. From release
                                                       1.1 a read that ends with OKAY returns the
                                                       count taken at its apply edge and freezes
                                                       that count's high word
``INSN_HI`` commit and the fall of ``rst_n``           OKAY up to the bound of section 7.1, then      ``test=reset_sweep``
                                                       PSLVERR. Every stage holds the no-operation
                                                       after the reset
Increment and the main reset at the counters           The reset wins and counters read zero          ``test=reset_traffic``
``STATUS`` read and the main reset                     ``MAIN_RESET`` changes at edge 3 or 4, with no ``test=registers``
                                                       wait states
``STATUS`` read and ``presetn``                        Served after ``presetn``, ``RESET_SEEN`` = 1;  ``test=reset_open``
                                                       one that completes before ``presetn`` acts
                                                       is served as without it
Clear of ``RESET_SEEN`` and a main reset               The set wins and ``RESET_SEEN`` reads 1 after  ``test=registers``
                                                       the reset
Clear of ``RESET_SEEN`` held through ``presetn``       Served after ``presetn``, the bit is clear;    ``test=reset_open``
                                                       one that completes before ``presetn`` acts
                                                       is served as without it
``_LO``, ``_LO`` of the same word, ``_HI``             The second low word is committed               ``test=registers``
``_LO``, ``_LO`` of another word, ``_HI``              PSLVERR and the flag is cleared, so the other  ``test=registers``
                                                       word's ``_HI`` is refused too
``_LO``, ``_HI`` of another word                       PSLVERR, the flag is cleared                   ``test=registers``
``_LO``, reads, ``STATUS`` or unmapped writes, ``_HI`` Staging kept and the ``_HI`` commits           ``test=registers``
``_LO``, main reset, ``_HI``                           Staging kept and the ``_HI`` commits           ``test=registers``
``_LO``, ``presetn``, ``_HI``                          Staging cleared and the ``_HI`` is refused     ``test=registers``
``COUNT_LO`` read, counter write, ``COUNT_HI`` read    The frozen word, not the written one           ``test=registers``
====================================================== ============================================== ======================

7 Resets
========

7.1 Main reset
--------------

``rst_n`` is asynchronous to ``clk``. It is synchronized in the ``clk``
domain, passes a reset pipeline into the tiles, and is also synchronized into
the ``pclk`` domain. While it is low:

- ``in_valid`` is ignored, and every valid bit is cleared, so no packet
  leaves;
- every instruction word becomes the no-operation, and every counter zero;
- ``out_verdict`` and ``out_redirect`` read zero from the 11th rising edge
  of ``clk`` after ``rst_n`` falls, until the first packet leaves after the
  reset;
- APB accesses that need the main domain end with PSLVERR, apart from the
  race at the fall of ``rst_n`` given below;
- ``MAIN_RESET`` reads 1 and ``RESET_SEEN`` is held at 1, so a write that
  clears it has no effect until the reset ends.

An access that needs the main domain and is waiting when ``rst_n`` falls
races the reset, and either order can win. The main domain still applies a
request at the first three rising edges of ``clk`` after the fall and
acknowledges it. Let edge k be the k-th rising edge of ``pclk`` after
``rst_n`` falls. Such an access can end with OKAY when ``apb_ready`` is sampled
1 at edge 4 or earlier, and every access that ends at edge 5 or later ends
with PSLVERR. An access that starts after ``rst_n`` falls ends with PSLVERR.
These bounds allow one edge more than a zero-delay simulation takes, for the
synchronizers sampling ``rst_n`` one edge late.

The outcome of such an access depends on where it stands when the reset
reaches the main domain, as given in the table below. The apply edge is the
rising edge of ``clk`` at which the main domain applies the access or
refuses it, and an OKAY answer has ``apb_ready`` sampled 1 at edge 4 or
earlier.

=================================== ========================= ==========================================
Access waiting when ``rst_n`` falls Commit                    ``COUNT_LO`` read (releases 1.1 and 1.2)
=================================== ========================= ==========================================
Applied, and its acknowledge        OKAY, the word is         OKAY, bits 31:0 of the count taken at the
reaches the APB slave before the    written and then cleared  apply edge, with bits 63:32 of the same
main reset does                     by the reset              count frozen for ``COUNT_HI``
Applied, and the main reset reaches PSLVERR, the word is      PSLVERR, zero, nothing frozen
the APB slave first                 written and then cleared
                                    by the reset
Refused at its apply edge, or cut   PSLVERR, nothing written  PSLVERR, zero, nothing frozen
off by the reset before it
=================================== ========================= ==========================================

A read that ends with OKAY therefore returns a count taken before the reset
reached the counters, within the bounds of section 6.3, with both words from
that one count. The reset then clears the counters, and ``RESET_SEEN`` is set
in every case, which tells the host that the counters restarted from zero
and that the program must be reloaded. In release 1.0 a ``COUNT_LO`` read
that ends with OKAY at edge 2 or later can return a word other than the count
and freeze an undefined ``COUNT_HI``, so a host that meets a 1.0 part
discards the counter values read while ``RESET_SEEN`` was set.

Accesses that need the main domain succeed again once ``MAIN_RESET`` reads 0;
the host polls ``STATUS`` for it.

The reset reaches the egress and the counters through the synchronizer and
the reset pipeline, so packets already in the chain can still leave, and be
counted, for up to 10 edges after ``rst_n`` falls. An increment at the edge
at which the reset reaches the counters is lost.

``rst_n`` must stay low for at least 16 ``clk`` periods and 5 ``pclk``
periods, whichever is longer (50 ns at the nominal clocks); this covers the
synchronizers of both domains sampling one edge late and a commit that is
waiting for its answer. Let edge 0 be the
first rising edge of ``clk`` after ``rst_n`` rises. The ingress accepts
packets from edge ``RESET_OPEN`` = 9 on, and ``in_valid`` must be 0 at edges
0 to 8. This allows one more edge than a zero-delay simulation takes, for
the synchronizer's first flop sampling ``rst_n`` one edge late.

7.2 APB reset
-------------

``presetn`` is asynchronous to ``pclk``. It is synchronized in the ``pclk``
domain and acts at the 3rd rising edge of ``pclk`` after it falls, or the
4th when the synchronizer samples it late. A transfer that completes up to
that edge is served as without the reset. It is also synchronized into the
``clk`` domain, where it clears the main half of the handshake. From that
edge on, while ``presetn`` is low:

- ``apb_ready`` is 0 and ``apb_slverr`` 0;
- the staged low word and the frozen high word are cleared;
- ``RESET_SEEN`` is set;
- packets flow, and the program and counters are kept.

``presetn`` must stay low for at least 5 ``pclk`` periods (50 ns). A transfer
still open at that edge is abandoned, and a commit that it
carried may or may not have been applied. The slave serves a transfer whose
access phase it first sees after ``presetn`` rises, including one whose setup
phase fell within the reset, or whose access phase the master held through
the reset; such a transfer is served as a new one. A transfer may start in
the first ``pclk`` cycle after the reset has ended inside the slave, which is
at most 3 rising edges of ``pclk`` after ``presetn`` rises.

7.3 Both resets
---------------

The two resets may be asserted and released in any order and overlap. Each
acts as above; the handshake between the clocks is clear once both have
been released.
