Decoding algorithm
==================

The decoder is a successive-cancellation (SC) polar decoder that visits
special nodes instead of single bits. Firmware turns a code into a node
schedule and a bit-type map, and the core walks that schedule in SC order.
This note fixes the code construction, the HARQ extension, the arithmetic
and the exact rule of every node type. The Python reference model in
``model/`` implements these rules bit for bit and is the arbiter wherever
the RTL and this text seem to disagree.

The node rules with parity-check-frozen (PC-frozen) bits follow
"Enabling Fast Polar SC Decoding with IR-HARQ", Section III. Its central
identity is that a node's codeword splits as ``beta = i XOR pc``, where
``i`` is a codeword of the node's code with every frozen bit at zero and
``pc`` is the encoded PC-frozen vector, known before the node is decided.
Where the paper leaves a choice open (node sizes, tie-breaking, number
formats), the choice made here is stated with the rule.

Code construction
-----------------

We use the polarization-weight (PW) construction with ``beta = 2^(1/4)``.
For a code of length ``N = 2^n`` the weight of position ``i`` with binary
digits ``b_{n-1} ... b_0`` is::

    W(i) = sum over k of b_k * 2^(k/4)

A higher weight is a more reliable bit channel. No two positions of one
length have the same weight, because ``1``, ``2^(1/4)``, ``2^(1/2)`` and
``2^(3/4)`` are independent over the rationals and each of them appears
at most three times in a sum for ``n <= 11``. The order is therefore
total.

- The ``K`` information positions of a code ``(N, K)`` are the ``K``
  positions with the largest weights, for every ``N`` from 64 to 2,048.
  The other ``N - K`` positions are frozen to 0.
- ``K`` counts every output bit, the 24 CRC bits included. The rate-1/2
  throughput code is ``N = 2048``, ``K = 1024`` (1,000 message bits).
- The encoder is ``x = u G_N`` with ``G_N`` the ``n``-th Kronecker power
  of ``[[1, 0], [1, 1]]``, without bit reversal. ``G_N`` is its own
  inverse, so ``u = x G_N``.
- Position ``j`` of ``x`` is sent as BPSK symbol ``1 - 2 x_j``. An LLR is
  positive for a likely 0.

CRC
---

The frame is ``K - 24`` message bits followed by their CRC24C
(3GPP TS 38.212, Section 5.1, generator
``D^24+D^23+D^21+D^20+D^17+D^15+D^13+D^12+D^8+D^4+D^2+D+1``, register
initialised to 0, no final inversion). Frame bit 0 is the first message
bit and the highest-degree coefficient. The ``K`` frame bits fill the
information positions in increasing position order, which is SC order, so
the CRC occupies the last 24 information positions. A frame passes when
the CRC remainder of all ``K`` bits is zero.

IR-HARQ by matrix extension
---------------------------

A first transmission is a mother code ``(N, K)`` with ``N`` from 64 to
1,024. A retransmission extends it to length ``2N``. Because

::

    G_2N = [[G_N, 0], [G_N, G_N]]

the second half of the extended codeword is the mother codeword when the
second half of ``u`` is the mother's ``u``. The mother codeword is therefore
always stored as the second half of the ``2N`` code (slot positions ``N``
to ``2N - 1``), and the retransmission carries the first half,
``x[0 .. N-1] = (u_first XOR u_second) G_N``.

The extension moves the least reliable mother information bits to better
positions in the first half:

- Weights are taken at length ``2N``. A second-half position ``N + a``
  has weight ``W_N(a) + 2^(n/4)``, so the order inside the second half is
  the mother's order.
- Sort the first-half positions by decreasing weight (``c_1, c_2, ...``)
  and the mother information positions by increasing weight
  (``m_1, m_2, ...``).
- ``M`` is the number of indices ``t`` with ``W(c_t) > W(N + m_t)``.
  These pairs form a prefix, and ``M`` equals the number of first-half
  positions among the ``K`` most reliable positions of the ``2N`` code.
  ``M`` is capped at 384 by the source table.
- For ``t = 1 .. M``, position ``c_t`` becomes a copied information bit
  (a source) carrying the value of mother bit ``m_t``, and position
  ``N + m_t`` becomes PC-frozen with value ``u[c_t]``.

The pairing is by reliability rank, not by SC order. The most reliable
new position takes the least reliable mother bit, so the order of the
sources along the SC schedule is unrelated to the order of their PC-frozen
bits. The
decoder never assumes an order: the source table gives, for each PC-frozen
bit, the rank of its source among the copied bits in SC order, and the
core keeps copied values in a copy store addressed by that rank.

Every source lies in the first half and every PC-frozen bit in the second
half, so each source is decided before the PC-frozen bit that needs it.
A node never spans both halves, because nodes hold at most 64 bits and the
halves hold at least 64.

Bit types and output rule
-------------------------

Each position of a decode has one of four types:

=====  ====================  =====================================
code   type                  value in ``u``
=====  ====================  =====================================
0      frozen                0
1      information           decided
2      copied information    decided, and written to the copy store
3      PC-frozen             ``copy_store[r]``, ``r`` from the source table
=====  ====================  =====================================

A plain decode (``cfg_harq = 0``) outputs, in SC order, the bits of type 1
and 2. An extended decode (``cfg_harq = 1``) outputs the bits of type 1
and 3. The first transmission of a HARQ pair is decoded with the mother
code's map, which holds types 0 and 1 only. The extended map holds types
0 and 2 in the first half and 0, 1 and 3 in the second, so both decodes
of a pair output the same ``K`` frame bits in the same order.

Arithmetic
----------

- Channel and internal LLRs are 8-bit two's complement in
  ``[-127, 127]``. The value -128 never occurs.
- ``f(a, b) = sign(a) sign(b) min(|a|, |b|)``. With a zero operand the
  result is 0. It needs no saturation.
- ``g(a, b, v) = b + a`` for ``v = 0`` and ``b - a`` for ``v = 1``,
  saturated to ``[-127, 127]``.
- At a tree node with LLRs ``alpha`` of length ``2h``, the left child gets
  ``f(alpha[i], alpha[i + h])`` and the right child
  ``g(alpha[i], alpha[i + h], beta_left[i])``. The node's codeword is
  ``beta = [beta_left XOR beta_right, beta_right]``.
- A hard decision ``hd(l)`` is 1 for ``l < 0`` and 0 for ``l >= 0``.
- Node sums are exact. A sum of 64 LLRs fits in 14 bits signed, so no
  node accumulator saturates.
- The least reliable position of a set is the one with the smallest
  ``|l|``, the lowest index on ties.

The encoded PC-frozen vector
----------------------------

For a node of length ``L = 2^s`` at position ``p`` let ``v`` be the
vector of length ``L`` that holds ``copy_store[r]`` at each PC-frozen
position and 0 elsewhere. Then ``pc = v G_L`` (x domain). The sequencer
builds ``pc`` before the node starts, which is possible only when every
source it needs is already decided. A node without PC-frozen bits has
``pc = 0`` and every rule below reduces to the usual rule.

The node's decided codeword is ``beta`` and its decided bits are
``u = beta G_L``. By construction ``u`` is 0 at frozen positions and
equals ``v`` at PC-frozen positions.

In the rules, ``l_j`` is the node's LLR at position ``j``,
``sigma_j = 1 - 2 pc_j`` and ``h_j = hd(l_j)``. Multiplying by ``sigma_j``
is a conditional negation, exact in 8 bits because -128 never occurs.

Node types
----------

Frozen means type 0 or 3 and information means type 1 or 2 when a pattern
is matched. ``F`` is a frozen and ``I`` an information position of the
node, listed from position 0. The patterns of REP2, SPC2, RPC and PCR, and
every size range, are this design's definitions. Their rules fold ``pc``
in the same way as the paper's rules for REP and SPC.

======  ====  =================  =====  ==================================================
type    code  u-domain pattern   s      rule (beta, with pc folded in)
======  ====  =================  =====  ==================================================
RATE0   0     all F              0-11   ``beta = pc``
RATE1   1     all I              0-6    ``beta_j = h_j``
REP     2     F...F I            1-6    ``S = sum sigma_j l_j``, ``beta_j = hd(S) XOR pc_j``
REP2    3     F...F I I          2-6    even and odd sums, each decided as REP
SPC     4     F I...I            2-6    parity of ``h`` must equal parity of ``pc``,
                                        else flip the least reliable
SPC2    5     F F I...I          3-6    SPC rule on even and on odd positions
RPC     6     F...F I I I        3-6    four class sums, parity-checked across classes
PCR     7     F F F I...I        3-6    four class parities that must be equal
======  ====  =================  =====  ==================================================

A RATE0 node may be longer than 64 (``s`` up to 11) only when it holds
no PC-frozen bit. Every other node, and a RATE0 node holding a PC-frozen
bit, has ``s <= 6``. A single frozen or PC-frozen bit is a RATE0 node
with ``s = 0``, and a single information bit a RATE1 node with ``s = 0``.
The minimum sizes keep the patterns distinct (``F F I I`` is REP2, not
SPC2, and ``F I I I`` is SPC, not RPC).

RATE0
  No decision. ``beta = pc``, which is zero unless the node holds a
  PC-frozen bit.

RATE1
  ``beta_j = h_j``. The node holds no frozen bit, so ``pc = 0``.

REP
  The node's code is the repetition code. With
  ``S = sum over j of sigma_j l_j`` the repeated bit is ``r = hd(S)``
  (``S = 0`` decides 0) and ``beta_j = r XOR pc_j``. This is the ML
  decision, the paper's modified REP rule.

REP2
  The code is two interleaved repetition codes: all even positions carry
  ``u[L-2] XOR u[L-1]`` and all odd positions ``u[L-1]``.
  ``S_even = sum over even j of sigma_j l_j`` and ``S_odd`` likewise;
  ``a = hd(S_even)``, ``b = hd(S_odd)``; ``beta_j = a XOR pc_j`` for even
  ``j`` and ``b XOR pc_j`` for odd ``j``.

SPC
  The code is the even-parity code, so ``beta`` must have the parity of
  ``pc``. Start from ``beta_j = h_j``. If
  ``(XOR of h_j) XOR (XOR of pc_j) = 1``, flip ``beta_k`` at the least
  reliable position ``k`` of the whole node. Folding ``pc`` into the parity
  accumulator is the paper's modified SPC rule.

SPC2
  Two interleaved even-parity codes, on even and on odd positions. The SPC
  rule is applied to each class separately, each with its own parity
  ``XOR of h_j XOR pc_j`` over the class and its own least reliable
  position.

RPC
  Repeated parity check. The node's codeword is one length-4 even-parity
  word ``c`` repeated: position ``j`` carries ``c[j mod 4]``. For each
  class ``k = 0..3`` take ``T_k = sum over j = k mod 4 of sigma_j l_j``
  and ``c_k = hd(T_k)``. If ``c_0 XOR c_1 XOR c_2 XOR c_3 = 1``, flip
  ``c_k`` at the class with the smallest ``|T_k|`` (lowest ``k`` on ties).
  Then ``beta_j = c[j mod 4] XOR pc_j``. The sums use the change of
  variable ``l -> sigma l`` of Section III of the paper.

PCR
  Parity checks with a repeated parity. Position classes ``k = j mod 4``
  each form a parity check, and the four class parities of the zero-frozen
  code ``i`` are one common value ``t`` (``u[3]``). For each class take
  ``H_k = (XOR of h_j) XOR (XOR of pc_j)`` over the class, and ``m_k``,
  ``q_k`` the smallest ``|l_j|`` of the class and its lowest index. For
  ``t`` in ``{0, 1}`` the cost is the sum of ``m_k`` over the classes with
  ``H_k != t``. Choose ``t = 1`` only when its cost is strictly lower.
  Start from ``beta_j = h_j`` and flip ``beta`` at ``q_k`` for every class
  with ``H_k != t``. As in the SPC rule, ``pc`` enters only through the
  parities ``H_k``.

Every rule above is a maximum-likelihood decision for its node given the
node's LLRs. Where several codewords reach the same metric, the tie rules
stated here pick one, so the hardware has exactly one answer. Plain SC
below the node can decide differently, for three reasons:

- SC saturates every g sum at 127, while the node sums are exact. This
  changes REP, REP2 and RPC decisions once the sums grow large.
- SC is not ML on parity-check codes, so SPC, SPC2 and PCR differ on some
  inputs even with exact sums.
- A zero LLR or a zero sum is a tie, which SC and the node rule may break
  differently (this is the only difference for RATE1).

On uniform random LLRs in ``[-127, 127]`` with random pc, the self-test
found the following agreement between the node rule and leaf-by-leaf SC
inside the node, at ``s = 6`` (200 trials each). Every node decision
reached the ML metric and lay in the node's coset in every trial. Channel
LLRs at a working SNR rarely reach these corners: the self-test's coded
frames at 5 dB decode identically with both decoders.

======  ==================  =====================
type    SC with 8-bit g     SC with exact g sums
======  ==================  =====================
RATE0   1.000               1.000
RATE1   0.885               0.885
REP     0.800               1.000
REP2    0.780               1.000
SPC     0.940               0.940
SPC2    0.945               0.945
RPC     0.730               1.000
PCR     0.960               0.960
======  ==================  =====================

Node detection and split rule
-----------------------------

Firmware builds the schedule top-down from the decode root:

1. At a tree node ``(p, 2^s)``, read the pattern of its positions with
   PC-frozen counted as frozen.
2. Emit a node when the pattern matches a type in the table and ``s``
   lies in that type's range (for RATE0, ``s <= 11`` without PC-frozen
   bits, else ``s <= 6``), and no PC-frozen bit inside needs a source at
   a position ``>= p`` (inside the node or later in SC order).
3. Otherwise split into the halves ``(p, 2^(s-1))`` and
   ``(p + 2^(s-1), 2^(s-1))`` and visit them in that order.

A single PC-frozen bit whose source lies later in SC order cannot be
decoded by SC at all, and firmware refuses such a code. In every pattern
of the table the frozen positions come before the information positions,
so a source inside a matched node always lies after its PC-frozen bit.
For a code that SC can decode, the split rule therefore never fires, and
firmware keeps it as a guard. The HARQ extension cannot trigger it either,
since its sources are all in the first half.

A node holds a PC-frozen bit exactly when its schedule word has
``pc = 1``. The schedule holds at most 255 nodes, since word 255 must be
END at the latest.

The node counts that result from the construction are:

=====================================  =====  =====================================================
code                                   nodes  RATE0/RATE1/REP/REP2/SPC/SPC2/RPC/PCR
=====================================  =====  =====================================================
plain N=2048 K=1024 (throughput)       103    9 / 10 / 34 / 4 / 34 / 4 / 4 / 4
plain N=1024 K=512                     60     4 / 4 / 21 / 3 / 21 / 3 / 2 / 2
extended N=2048 from N=1024 K=512      89     15 / 8 / 29 / 3 / 24 / 3 / 4 / 3
extended N=1024 from N=512 K=256       51     9 / 0 / 19 / 2 / 15 / 2 / 2 / 2
=====================================  =====  =====================================================

The extension of the mother code N=1024, K=512 moves 72 bits, and 71 of
the 72 pairs differ from a pairing in SC order.

Schedule walk and schedule errors
---------------------------------

The core reads schedule words from word 0 and keeps the position ``P`` of
the next undecided bit (0 at start). Bits [31:20] of a word are ignored.
The walk stops with a schedule error, and without deciding the offending
node, on the first of these:

- word 255 is read and is not END, or END is read while ``P < 2^n``;
- ``P = 2^n`` and the next word is not END;
- a type code of 8 to 14;
- ``s > n``, ``s > 11``, or ``s > 6`` for a node other than RATE0, or
  ``s > 6`` with ``pc = 1``;
- ``p != P`` (a gap or an overlap) or ``p`` not a multiple of ``2^s``;
- for ``s <= 6``, a ``pc`` field that differs from whether the node holds
  a type-3 bit;
- a PC-frozen bit whose source rank has not been decided by an earlier
  node, a 385th PC-frozen bit, or a 513th copied bit.

Nodes with ``s > 6`` are RATE0 without PC-frozen bits, and their
positions' types are not read. For a node with ``s <= 6``, RATE0 included,
the core reads the types of its positions. The store's values for its
type-3 bits enter ``pc`` before the node starts. When the node is decided,
its type-2 bits are written to the copy store, the ``r``-th copied bit in SC
order at rank ``r``, and the node mask marks the output bits by the rule
above. After a schedule error, the nodes decided before the offending node
stand, and the model reports the index of the offending word.

The node's type code is not checked against the types of its positions.
The node is decided by the rule of its type code, and every output bit,
type 3 included, is the bit that the node decided. A RATE1 or REP node
over a type-3 position therefore outputs a bit decided from LLRs, not
``copy_store[r]``, and the copy store takes the decided value of each
type-2 bit.

Reference model
---------------

The model is plain Python with NumPy:

- ``model/polar.py`` holds the construction, the HARQ extension, CRC24C,
  the encoder, the channel, the node rules, the schedule decoder that
  walks the same schedule and bit-type words as the core, and a
  leaf-by-leaf SC decoder for cross-checks.
- ``model/firmware.py`` builds the bit types, the node schedule and both
  memory images for a load of a given kind, and writes them as hex files
  (``python3 model/firmware.py --log2n 10 --k 512 --kind retx --out DIR``).
- ``model/gen_cases.py`` writes the testbench cases (``make cases``),
  described with their file format in ``tests/cases/README.rst``.
- ``model/selftest.py`` is run by ``make model-check``. It checks CRC24C
  against polynomial division, every node rule against the ML metric and
  an exhaustive search up to 16 bits, encode and decode round trips for
  plain and extended codes, the memory images against the node list,
  every schedule error on a corrupted schedule, and the committed cases
  against the model.

The channel sends BPSK over AWGN and quantises ``16 y`` to the nearest
integer (ties to even), saturated to ``[-127, 127]``. The scale does not
matter to the min-sum rules beyond saturation.
