Core pipeline
=============

The core walks the node schedule and turns every node visit into a short
list of f/g steps followed by one node decision. A step at parent stage
``t`` (``2^t`` LLRs) produces the ``2^(t-1)`` LLRs of one child, 16 a
cycle, so it takes ``max(1, 2^(t-5))`` cycles. The issue unit
(``pdec_issue``) emits one operation a cycle, called a token, and the
token travels down a fixed four-stage pipeline. A step at stage 6 or above
works on rows of 64 LLRs (32 operand pairs), and each row is issued as two
tokens, one for each half row of 16 pairs. Because every latency in that
pipeline is fixed, the issue unit knows when each result exists and
resolves all hazards by itself, without stalls further down.

The core registers ``start`` and the configuration in the start cycle;
the sequencer and the issue unit begin one cycle later, so their clears
do not load the input. ``busy`` rises in the cycle after ``start`` and
falls with ``done``.

This note describes the pipeline as built. The budget it has to meet is
in *pdec specification*, section "Pipeline and cycle budget".

Units
-----

==================  ============================================================
unit                job
==================  ============================================================
``pdec_seq``        fetches schedule words, checks them, reads bit types, builds
                    each node's pc, keeps the copy store (``pdec_copy_store``)
``pdec_issue``      turns visits into row tokens, node starts and combines;
                    owns the token pipeline and the hazard rules
``pdec_llr_mem``    the four 64x256 internal-LLR macros as pairs P0 and P1,
                    with a read register behind every macro
``pdec_llr_regs``   channel read registers, stage flops, held rows, the row
                    register that gathers two halves, operand and half-row
                    select, and the node's LLR register
``pdec_fg_array``   16 f/g elements, combinational between registers
``pdec_psum``       left-child codewords per stage, combine network, the two
                    1R1W 64x64 partial-sum macros, 16 g-step bits a cycle
``pdec_node_unit``  special-node decisions, fixed latency ``NODE_LATENCY``
==================  ============================================================

Token pipeline
--------------

=======  ================================================================
stage    work
=======  ================================================================
TK0      token register drives the read addresses of the internal-LLR,
         channel and partial-sum macros (the internal-LLR row only for a
         first half); a held row pair is written back (flush)
TK1      macros return data; data is registered at the end of the cycle
TK2      operand and half-row select, f/g array, g-step bits from the
         partial sums; results go to the stage flops, the node LLR
         register, one half of the held rows or one half of the row
         register; node starts reach the node unit
TK3      the row register is written into one macro of the other pair,
         with the second half of the row
=======  ================================================================

A narrow step reads the stage flops written by the token before it, so
consecutive narrow tokens run back to back. Every macro output is
registered before any logic. The channel rows are the exception: the top
selects a half row of each channel macro with ``chan_half``, which it
registers beside the macros, and the core registers the 256 bits it
receives.

Token fields
~~~~~~~~~~~~

======================================  ================================================
field                                   meaning
======================================  ================================================
``kind``                                F, G, LOAD, NODE, COMBINE or ZERO (node decided
                                        by the core)
``stage``, ``row``                      parent stage ``t`` and processing row
``half``                                which 16 operand pairs of the row
``src``                                 operands from the channel macros, the
                                        internal-LLR macros, the stage flops or the
                                        held rows
``rd_pair``, ``rd_addr``                internal-LLR row read at TK0
``chan_addr_a``, ``chan_addr_b``        channel rows of macros A and B
``chan_swap``                           operands swapped where B holds the first one
``to_row``                              result gathered into the row register
``wr_mem``                              row register written at TK3 (with the second
                                        half, or for a step without halves)
``wr_pair``, ``wr_right``, ``wr_addr``  macro and row of that write
``hold_left``, ``hold_right``           result kept in the held rows instead of written
``flush``                               held pair written while this token is at TK0
``wr_flop``                             result to the stage flops and the node LLR
                                        register
``beta_stage``                          stage ``b`` of the left child whose codeword the
                                        g-step uses
``leaf_stage``, ``leaf_zero``           stage of the node decided last, and whether it
                                        has no codeword
======================================  ================================================

Memory layout
-------------

The internal LLRs of stage ``s`` live in pair ``s mod 2``. In a pair the
left macro holds the first half of the stage and the right macro the
second half, 32 LLRs a row, so row ``r`` of both macros holds the operand
pairs ``(32r + e, 2^(s-1) + 32r + e)`` of one step row. Half ``h`` of the
row is the pairs ``e = 16h`` to ``16h + 15``.

=========  =====================  ====================  =====================
stage      LLRs                   place                 rows a macro
=========  =====================  ====================  =====================
11 (root)  2,048                  channel macros A, B   32 in each slot
10         1,024                  P0, rows 0 to 15      16
9          512                    P1, rows 0 to 7       8
8          256                    P0, rows 16 to 19     4
7          128                    P1, rows 8 to 9       2
6 to 1     64 to 2                stage flops           
node       up to 64               node LLR register     
=========  =====================  ====================  =====================

A step at stage ``t`` writes its output row ``r`` to the left macro of
the child (row ``r``) when ``r`` lies in the first half of its rows, else
to the right macro. The 16 results of each half go into their half of
the row register, and the whole row is written at TK3 of the second half.
The stage flops take a child of 64 in four quarters of 16 results (two
rows of two halves) and a child of 32 in two. Every narrow and stage-6
result is also written to its quarter of the node LLR register, so the
node unit always reads one register.

Root steps read the channel macros with the mapping of the
specification: block ``q[10:5]`` of the first operand and its partner
``2^(n-1)`` positions on lie in different macros, and the array swaps the
operands of a row where macro B holds the first one (finding R2). Both
halves of a root row read the channel macros, and ``chan_half`` picks 16
LLRs of each.

Partial sums
~~~~~~~~~~~~

We keep the codeword of the latest left child at each stage (``S_j``).
Stages 0 to 7 (255 bits) are flops. Stage 8 lives in rows 0 to 3 of the
first partial-sum macro and stage 9 in rows 0 to 7 of the second. The
left child of the root (stage 10) is never stored: the root g-step takes
its rows as the combine network produces them.

When node ``k`` at stage ``s`` is decided and the next visit splits at
stage ``b`` (``b`` is the number of trailing zeros of the next node's
position), bit ``i`` of the stage-``b`` codeword is the node's bit
``i mod 2^s`` plus ``S_j`` at ``i mod 2^j`` for every stage ``j`` from
``s`` to ``b - 1`` where bit ``j`` of ``i`` is 0. The combine network
forms, in each g token, the 64-bit block of it that holds the token's row
(rows ``2m`` and ``2m + 1`` share block ``m``), and half ``h`` of row
``r`` takes bits ``32 (r mod 2) + 16h`` to ``32 (r mod 2) + 16h + 15``.
The block is formed from four parts:

- the node's codeword, replicated to 64 bits (used in the very cycle the
  node unit gives it, then from a holding register),
- the stored siblings below stage 6, XORed one cycle ahead at TK1,
- ``S_6`` and ``S_7`` from flops,
- ``S_8`` and ``S_9`` from the partial-sum macros, read at TK0.

The same g token that consumes a row writes it back as the new ``S_b``:
into flops for ``b`` up to 7, into the first macro for ``b = 8`` and into
the second for ``b = 9``. A decision therefore reaches the lanes of the
next g-step in the cycle the node unit presents it, ``NODE_LATENCY``
cycles after the node start.

Node visits
-----------

A visit to node ``(type, s, p)`` issues, in order:

1. the g-step at stage ``b + 1`` (for the first node, the f-step at the
   root instead),
2. f-steps at stages ``b`` down to ``s + 1``,
3. the node start.

Rate-0 nodes need no LLRs, so their last step is left out: an f-step is
dropped, and a g-step that would produce only their LLRs becomes a
one-cycle combine token (or, at stage 8 and up, a g pass without LLR
writes, which keeps the partial-sum writes and is not split into halves).
A rate-0 node of 64 or fewer is decided by the core itself as its start
reaches TK2: its codeword is ``pc`` and its bits are ``pc`` times ``G``. A
rate-0 node longer than 64 has no start and gives no ``node_valid``; its
codeword counts as zero.

Row orders and held rows
~~~~~~~~~~~~~~~~~~~~~~~~

A wide f-step follows the step that wrote its parent stage directly. The
producer ends on one matching row pair of the child (left row ``y`` and
right row ``y``); those two rows are held in registers instead of being
written, and the next step takes its first row from them. The held rows
fill half by half, as the producer's two last rows arrive. The consumer's
other rows are read from the macros, which by then hold every other row.
The held pair is written to both macros of the pair while the second half
of the consumer's second row is at TK0. No token reads a pair in a second
half, and the consumer's own held rows come later. The producer alternates
``y`` between the last and the first row pair, so the consumer's first
row is always row 0 or its last row:

=====  ==================================  ======================
order  rows of a step with R rows          used when
=====  ==================================  ======================
A      0..R/2-2, R/2..R-2, R/2-1, R-1      holds, starts on row 0
B      R-1, 1..R/2-1, R/2+1..R-2, 0, R/2   holds, starts on R-1
C      0..R-1                              no hold, starts on 0
D      R-1, 0..R-2                         no hold, starts on R-1
=====  ==================================  ======================

The row of the next token is computed a cycle ahead and registered.

Timing
------

The longest paths are the TK2 paths: operand and half-row select, f/g
element (two adders shared by f and g, saturation, the f choice among
``a``, ``b``, ``-a`` and ``-b``) and the destination registers. The
operand and destination selects are decoded from the token at TK1 and
registered, and the operand selects are kept once per pair of elements, so
the select fan-out stays low. The g-step bits reach the element's final
choice, not its adders. A trial synthesis of the whole 64-lane core at the
slow corner with RVT cells only met 1.017 ns by the synthesis tool's
layout estimate, with 3 ps to spare (an estimate, before placement). Its
worst paths run from the operand selects through the array into the node
LLR register, the held rows and the stage-6 flops. That run joined the
copies of the operand selects, which synthesis must keep apart for the
fan-out to stay as designed. No timing figure of the 32-lane core, with
its half-row select, is recorded yet.

Elsewhere the issue logic registers the next row and the split stage
comes with the walk entry; the pc loop keeps its lowest pending position
one-hot and the copy store packs a group of eight in a second cycle.

Hazards
-------

=====================================  ==========================================
hazard                                 rule
=====================================  ==========================================
read of a pair with writes in flight   the issue unit holds a token that reads a
                                       pair while a token at TK0 to TK2 writes it;
                                       held rows are not writes, so a step fed
                                       from them runs on, and a second half reads
                                       nothing and is never held
single-port macro                      read, write and flush never meet on one
                                       macro (assertion in ``pdec_llr_mem``)
node decision to g-step                the first g token after a node start is
                                       issued ``NODE_LATENCY`` cycles after it
node entry (pc, mask) in registers     node starts are at least three cycles
                                       apart
partial-sum rows after a large rate-0  the next step waits for an empty token
                                       pipeline, so its reads of stage 8 and 9
                                       follow the pass's writes
partial-sum macro read and write       never the same row in one cycle
                                       (assertion in ``pdec_psum``)
copy store                             at most two nodes with copied bits are
                                       between their start and their storage
=====================================  ==========================================

Sequencer
---------

``pdec_seq`` runs ahead of the issue unit. It keeps four schedule words
prefetched and checks each one in the order of the reference model
(*Decoding algorithm*, "Schedule walk and schedule errors"). A good word
becomes a walk entry (type, size, position), which the issue unit takes
at the start of the visit. For a node of 64 or fewer the walker then
reads the bit types of its positions (one word up to 16 positions, two or
four beyond) and the words come back through a three-stage tag pipeline.
The assembled types give the output mask (types 1 and 2, or 1 and 3 in
an extended decode), the copied flags and the PC-frozen flags. At most
four nodes are between the walker and the issue unit.

A node with PC-frozen bits is queued unready and handed to the pc loop,
which takes one PC-frozen bit a cycle: rank from the source table (two
table words are cached and the next one is fetched ahead), checks
(a 385th PC-frozen bit, a rank not decided by an earlier node), the value
from the copy store by rank, and finally the polar transform in two
cycles. It then marks the node ready. The walker holds back a third node
with pc while two are with the pc loop. The copy store appends a decided
node's copied bits in rank order, eight positions a cycle, with a queue of
one node.

An error stops the walker. The issue unit stops at the offending node
without starting it, waits for the nodes in flight and raises ``done``
with ``sched_error``.

Cycle count
-----------

``model/cycle_model.py`` counts the cycles of this pipeline from a node
list by the same issue rules as the RTL, and the unit testbench measures
the same figure (decode start to the last ``node_valid`` plus four
cycles into the decoded-bit buffer). For the throughput code
(``tests/cases/rate_half_2048.nodes``, 103 schedule words) with
``NODE_LATENCY = 3``:

==========================================  ========  ========
term                                        32 lanes  64 lanes
==========================================  ========  ========
wide f/g steps (child of 64 or more)        612       306
narrow f/g steps                            169       139
node visits (102) and start, drain, output  315       316
total                                       1,096     761
==========================================  ========  ========

The 64-lane column is ``model/cycle_model.py --lanes 64``. The 32-lane
total is 104 cycles (8.7%) below the 1,200 of the specification. A narrow
step with a child of 32 takes two cycles, which costs 30 cycles on this
code. The model and the RTL agree exactly on every plain decode of the
test cases. The node term is about three cycles a visit of a node unit
(the start and the node latency of 3, which the first g token of the next
visit meets), plus 8 cycles from the decode start to the first token and 5
from the last decision into the decoded-bit buffer. Rate-0 nodes of 64 or
fewer cost one cycle and no LLR step, which saved about 30 cycles on this
code at 64 lanes.

Extended decodes also depend on the sequencer's pc loop, which the model
does not count. Measured on the unit testbench:

================================  ======  ======  ========
decode                            log2 N  model   measured
================================  ======  ======  ========
throughput code, plain            11      1,096   1,096
plain N = 2,048, K = 1,500        11      1,062   1,062
plain N = 1,024, K = 700          10      518     518
first transmission N = 1,024      10      541     541
extended decode N = 2,048         11      951     953
extended decode N = 1,024         10      468     468
================================  ======  ======  ========

Verification
------------

The unit testbench ``tests/unit/core/pdec_core_tb.sv`` drives
``pdec_core`` alone. It models the top's channel, schedule and bit-type
macros from the images of a case in ``tests/cases``, loads each step's
LLRs where the loader would place them, starts the decode with the
step's configuration and compares every ``node_valid`` with the model's
trace (bits below ``2^s`` and the mask). It also packs the masked bits
into output words and compares them with the expected frame, checks the
``sched_error`` flag and the number of decided nodes on a schedule error,
and prints the measured cycles. Assertions in the RTL stay on.
``make core-sim`` runs all fourteen cases, ``make core-sim-errors`` breaks
single schedule words of one case (type code, early END, gap, size, pc
field) and expects the decode to stop after the nodes before the broken
word, ``make core-sim-reset`` holds reset for three cycles in the middle
of a decode and then runs the case, and ``make core-lint`` runs lint.

===========================  ======================================
run                          result
===========================  ======================================
``make core-sim``            14 of 14 cases bit-exact
``make core-sim-errors``     8 of 8 broken schedules stop correctly
``make core-sim-reset``      5 of 5 resets in mid-decode recover
``make core-lint``           no warning in the core's own files
===========================  ======================================

``make core-sim-icarus`` runs the same bench in Icarus. It samples the
core's outputs at the falling clock edge, so both simulators see the same
values.

Size
----

A trial synthesis of the 64-lane core to generic gates (before mapping,
an estimate) gave:

==================  ========  =========
unit                cells     registers
==================  ========  =========
``pdec_seq``        11,006    3,038
``pdec_llr_regs``   8,396     2,829
``pdec_fg_array``   8,651     0
``pdec_llr_mem``    2,136     1,026
``pdec_psum``       1,945     576
``pdec_issue``      1,093     287
``pdec_node_unit``  14,721    840
``pdec_core``       48,052    8,976
==================  ========  =========

Most registers sit in the read registers of the four internal-LLR macros
(1,024), the stage flops and the node LLR register (1,520), the held rows
and step output (768), the prepared-node queue (about 1,000) and the copy
store (512).

At 32 lanes the f/g array and the channel read registers halve, while the
read registers, the held rows and the row register keep whole rows. The
mapped synthesis of the partition went from 46,132 cells at 64 lanes to
42,162 at 32 (*pdec specification*, section Lane count).
