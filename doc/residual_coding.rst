Residual coding
===============

The entropy decoder of Boulder-RDEC decodes the residual syntax of ITU-T H.266 (VVC), clause 7.3.11.11 "Residual coding syntax" and clause 7.3.11.12 "Transform skip residual coding syntax", together with the ``transform_skip_flag`` in front of each coded block.
The CU parser owns every other syntax element.
It hands the arithmetic decoder over at the start of a unit and takes it back at the end, so the block never initializes the decoder and never decodes ``end_of_slice_one_bit``.

The behaviour described here is what the reference model in ``model/`` implements.
The model produces every expected value in ``tests/cases``.

Restrictions
------------

The block covers the subset of the standard that the SoC's decoder uses.
A descriptor outside this subset is not produced by the parser, and the model does not define the block's response to one unless the interface document lists it as malformed.

* 4:2:0 only, with a bit depth of 10 for luma and chroma.
* ``log2TransformRange`` is 15, so coefficients and residuals are 16-bit two's complement (no extended precision).
* Flat scaling only (``m`` = 16), with no scaling lists.
* No subblock transform, so the zero-out size of a 64-sized luma block is always 32 (``log2ZoTbWidth`` = Min(``log2TbWidth``, 5)).
* No BDPCM. The BDPCM contexts of ``abs_level_gtx_flag`` (ctxInc 67) and ``coeff_sign_flag`` (ctxInc 3 to 5) are absent, and the transform-skip level mapping is always applied.
* Transform skip on blocks of at most 32 in each direction. The model accepts a 64-sized transform-skip block, and only the two cases in ``tests/cases/precondition`` hold one (see the interface document, section Descriptors).
* The version 1 Rice derivation. Regular blocks take ``cRiceParam`` from the local template, and every ``abs_remainder`` of ``residual_ts_coding`` uses ``cRiceParam`` = 1.
* Chroma blocks are always half the luma size, so a luma block narrower or shorter than 8 carries no chroma, and chroma blocks are at least 4x4. Every block therefore uses 4x4 subblocks.

Arithmetic decoder handover
---------------------------

The parser passes ``ivlCurrRange`` (9 bits), ``ivlOffset`` (9 bits) and the position of the next unread bit.
The decoder holds exactly 9 bits of look-ahead in ``ivlOffset``, as in clause 9.3.4.3 "Arithmetic decoding process".
It reads one bit for each renormalization shift and one for each bypass bin, so the returned position is exact.
No word boundary or byte alignment applies inside a unit.

The decoding engine follows clause 9.3.4.3.2.
``qRangeIdx`` = ``ivlCurrRange`` >> 5, ``pState`` = ``pStateIdx1`` + 16 x ``pStateIdx0``, and ``ivlLpsRange`` = ((``qRangeIdx`` x ((``valMps`` ? 32767 - ``pState`` : ``pState``) >> 9)) >> 1) + 4.
``pStateIdx0`` is 10 bits wide and ``pStateIdx1`` is 14 bits wide.
The two windows are ``shift0`` = (``shiftIdx`` >> 2) + 2 and ``shift1`` = (``shiftIdx`` & 3) + 3 + ``shift0``.

Unit sequence
-------------

A residual unit decodes its blocks in this order:

#. luma, when ``luma`` and ``cbf_y`` are set,
#. Cb, when ``chroma`` and ``cbf_cb`` are set,
#. Cr, when ``chroma`` and ``cbf_cr`` are set.

Each coded block is a ``transform_skip_flag`` (only when the component's presence bit ``ts_y``, ``ts_cb`` or ``ts_cr`` is set) followed by its residual syntax.
A transform-skipped block uses ``residual_ts_coding`` unless ``ts_rc_off`` is set, in which case it uses ``residual_coding``.

A joint Cb-Cr unit (``joint`` with ``chroma``) codes exactly one chroma block with the chroma contexts.
It is Cb for ``jcc_mode`` 1 and 2 and Cr for mode 3.
The block follows ``jcc_mode`` and ignores ``cbf_cb`` and ``cbf_cr`` in a joint unit, and the parser must keep them consistent (1 and 0 for mode 1, 1 and 1 for mode 2, 0 and 1 for mode 3).
The coded block is dequantized with the ``qp_cb`` field, which carries the coded block's qP of clause 8.7.3 (interface document, section Descriptors).

Contexts
--------

The block keeps 225 context states.
The flat index used by the hardwired initialization table and by both context macros is the order of ``CONTEXTS`` in ``model/context_tables.py``.
Within each syntax element the order is that of the standard's ctxInc.

.. list-table::
   :header-rows: 1

   * - Syntax element
     - ctxInc
     - Count
     - First flat index
   * - ``transform_skip_flag``
     - 0 luma, 1 chroma
     - 2
     - 0
   * - ``last_sig_coeff_x_prefix``
     - 0 to 19 luma, 20 to 22 chroma
     - 23
     - 2
   * - ``last_sig_coeff_y_prefix``
     - 0 to 19 luma, 20 to 22 chroma
     - 23
     - 23
   * - ``sb_coded_flag``
     - 0 to 3 regular, 4 to 6 transform skip
     - 7
     - 48
   * - ``sig_coeff_flag``
     - 0 to 35 luma, 36 to 59 chroma, 60 to 62 transform skip
     - 63
     - 55
   * - ``par_level_flag``
     - 0 to 20 luma, 21 to 31 chroma, 32 transform skip
     - 33
     - 118
   * - ``abs_level_gtx_flag``
     - 0 to 31 for [0], 32 to 63 for [1], 64 to 66 transform-skip [0], 68 to 71 transform-skip [1] to [4]
     - 71
     - 151
   * - ``coeff_sign_flag``
     - 0 to 2 transform skip
     - 3
     - 222

The luma last position prefixes take their offset from the standard's table (0, 0, 3, 6, 10, 15 by log2 size), so a 64-sample side uses ctxInc 15 to 19.

The initValue and shiftIdx tables follow ITU-T H.266 (VVC), clause 9.3.2.2 "Initialization process for context variables".
The encoder in the model uses the same tables, so the model's round trips cannot find a wrong value.

Context initialization (command 1) sets every state from ``SliceQpY`` and the initialization type as in clause 9.3.2.2.
``preCtxState`` = Clip3(1, 127, ((``m`` x (Clip3(0, 63, ``SliceQpY``) - 16)) >> 1) + ``n``), with ``m`` = (initValue >> 3) - 4 and ``n`` = (initValue & 7) x 18 + 1.
Then ``pStateIdx0`` = ``preCtxState`` << 3 and ``pStateIdx1`` = ``preCtxState`` << 7.
Initialization type 3 is reserved, so such a command changes no state and is treated as a reserved command.
Snapshot save (command 2) copies all 225 states, and restore (command 3) copies them back.
Both execute in descriptor order between units, which is what wavefront parallel processing needs.

Regular residual coding
-----------------------

We follow clause 7.3.11.11 and the context derivations of clause 9.3.4.2.
The points below are the ones that an implementation is most likely to get wrong.

* The last position prefix uses the full block size for its context (``ctxOffset`` = 3 x (log2 - 2) + ((log2 - 1) >> 2) and ``ctxShift`` = (log2 + 1) >> 2 for luma, 20 and Clip3(0, 2, size >> 3) for chroma) and the zero-out size for its maximum (``cMax`` = (log2Zo << 1) - 1).
* The context-coded bin budget ``remBinsPass1`` = ((1 << (log2ZoW + log2ZoH)) x 7) >> 2 is set once per block and counts down across its subblocks. Pass 1 stops at a position when fewer than 4 bins remain, and every later position of the block is coded with ``dec_abs_level``. Only ``sig_coeff_flag``, ``abs_level_gtx_flag`` and ``par_level_flag`` count against it.
* The ``sig_coeff_flag`` template sums ``AbsLevelPass1`` over (x+1, y), (x+2, y), (x+1, y+1), (x, y+1) and (x, y+2) inside the coded region. Because the budget never recovers, a template never meets a coefficient coded with ``dec_abs_level``.
* ``par_level_flag`` and ``abs_level_gtx_flag`` use ``Min(locSumAbsPass1 - numSig, 4)`` and the diagonal class. The last significant position always takes ctxInc 0 (luma) or 21 (chroma). An inferred DC coefficient still computes its template.
* The Rice parameter comes from the template sum of the full ``AbsLevel`` values, less 20 for ``abs_remainder`` (``baseLevel`` 4), clipped to 0 to 31 and mapped through 0 0 0 0 0 0 0 1 1 1 1 1 1 1 2 2 2 2 2 2 2 2 2 2 2 2 2 2 3 3 3 3.
* ``ZeroPos`` = (``QState`` < 2 ? 1 : 2) << ``cRiceParam`` for ``dec_abs_level``, with ``QState`` at that position.
* ``QState`` runs whenever ``dep_quant`` is set, over every position of the subblock, including those of an uncoded subblock.
* Sign data hiding applies when ``sign_hiding`` is set, ``dep_quant`` is clear and ``lastSigScanPosSb`` - ``firstSigScanPosSb`` > 3. The hidden sign is that of ``firstSigScanPosSb`` and is negative when the subblock's sum of ``AbsLevel`` is odd.
* ``TransCoeffLevel`` = (2 x ``AbsLevel`` - (``QState`` > 1 ? 1 : 0)) x sign under dependent quantization, replaying ``QState`` from its value at the start of the subblock.

``abs_remainder`` and ``dec_abs_level`` share one binarization.
Values below 5 << ``cRiceParam`` are a unary prefix of (value >> ``cRiceParam``) ones and a zero, followed by ``cRiceParam`` bits.
Larger values take 5 more ones, an Exp-Golomb extension of ``e`` ones and ``e`` + ``cRiceParam`` suffix bits, with at most 17 prefix ones in all.
At 17 ones there is no terminating zero and the suffix is 15 bits long (``log2TransformRange``).
The decoded value is (((1 << ``e``) + 4) << ``cRiceParam``) + suffix.

The unit flags start at 1 and are cleared by the coded blocks of the unit as in clause 7.3.11.11.
``LfnstDcOnly`` is cleared by a block whose last position is past the DC in the first subblock and which is not transform-skipped.
``LfnstZeroOutSigCoeffFlag`` is cleared by a last subblock other than the first, or by a last scan position above 7 in a 4x4 or 8x8 block.
``MtsDcOnly`` is cleared by a luma block whose last position is not the DC.
``MtsZeroOutSigCoeffFlag`` is cleared by a coded luma subblock outside the top-left 16x16.
``residual_ts_coding`` clears none of them.

Transform-skip residual coding
------------------------------

We follow clause 7.3.11.12, with the subblocks and positions in forward diagonal order.
The budget is ((1 << (log2W + log2H)) x 7) >> 2, and here ``coeff_sign_flag`` counts against it too.

* ``sb_coded_flag`` uses 4 + left + above coded subblocks. The last subblock is inferred coded when no earlier one was coded.
* ``sig_coeff_flag`` uses 60 + the number of significant left and above neighbours. The last position of a coded subblock is inferred significant when no other position of the subblock was.
* ``coeff_sign_flag`` uses context 0 when both neighbour signs are zero or they differ, 1 when neither is negative, and 2 otherwise.
* ``abs_level_gtx_flag[n][0]`` uses 64 + the number of significant neighbours, ``par_level_flag`` uses its single context, and ``abs_level_gtx_flag[n][1]`` to ``[4]`` use 68 to 71.
* ``abs_remainder`` follows the greater-than flags for positions that reached 10 in pass 2, or 2 when pass 2 did not reach them. Positions past the budget are coded with ``abs_remainder`` alone and a bypass sign.
* The level mapping applies to every position coded in pass 1. With ``pred`` = Max(left, above) of the final ``AbsLevel``, a decoded 1 becomes ``pred`` when ``pred`` > 0, and a value from 1 to ``pred`` is reduced by 1.

Dependent quantization and sign data hiding never apply to a transform-skipped block, whether it is coded with ``residual_ts_coding`` or, under ``ts_rc_off``, with ``residual_coding`` (interface document, section Descriptors).

Dequantization
--------------

Dequantization follows clause 8.7.3 "Scaling process for transform coefficients".

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``qP``
     - ``qp_y``, ``qp_cb`` or ``qp_cr``, taken as Max(``qp_ts_min``, qP) in a transform-skipped block
   * - ``dq``
     - 1 when ``dep_quant`` is set and the block is not transform-skipped, else 0
   * - ``rectNonTsFlag``
     - 1 when log2W + log2H is odd and the block is not transform-skipped, else 0
   * - ``bdShift``
     - 10 in a transform-skipped block, else 10 + ``rectNonTsFlag`` + ((log2W + log2H) >> 1) - 5 + ``dq``
   * - ``ls``
     - (16 x ``levelScale[rectNonTsFlag][(qP + dq) % 6]``) << ((qP + dq) / 6)
   * - ``d``
     - Clip3(-32768, 32767, (``TransCoeffLevel`` x ``ls`` + (1 << (``bdShift`` - 1))) >> ``bdShift``)

``levelScale`` is {40, 45, 51, 57, 64, 72} and {57, 64, 72, 80, 90, 102}.
The block sizes are those of the transform block, 64 for a 64-sized luma block, and not of its zero-out region.

Residuals
---------

A transform-skipped block bypasses the transform, and its residual is r = d (clause 8.7.2).
Every other block goes to the transform as dequantized coefficients.
The testbench's transform stand-in returns them unchanged, so the model's residual of such a block equals its coefficients.

In a joint Cb-Cr unit the other chroma residual is derived from the coded one, with ``CSign`` = 1 - 2 x ``jcc_sign`` and a clip to 16 bits:

.. list-table::
   :header-rows: 1

   * - ``jcc_mode``
     - Coded
     - Derived
   * - 1
     - Cb
     - Cr = (``CSign`` x Cb) >> 1
   * - 2
     - Cb
     - Cr = ``CSign`` x Cb
   * - 3
     - Cr
     - Cb = (``CSign`` x Cr) >> 1

Output words
------------

The coefficient port carries every non-transform-skipped block of the unit in full, as 4x4 subblocks in raster order.
Subblocks outside the zero-out region, uncoded subblocks and uncoded blocks are sent as zeros.
A joint unit sends the luma block and the coded chroma block only.
The reconstruction port carries every block of every unit in full, luma then Cb then Cr, including the derived block of a joint unit.

The info field is the one of the interface document, with these choices:

* The unit sequence number starts at 0 after reset and counts well-formed units only.
* The joint bit is set on both chroma blocks of a joint unit, on either port. It is never set on luma.
* On the reconstruction port the transform-skip bit of the derived block of a joint unit copies that of the coded block.
* The last-word-of-the-unit bit is set on the last word the unit sends on that port. A unit whose blocks are all transform-skipped sends no coefficient word.

The returned ``bitpos`` counts from bit 127 of the first word sent for the unit.
The returned flags carry the decoded ``transform_skip_flag`` of the coded blocks only, so the derived block of a joint unit shows 0.

A malformed unit descriptor (as defined in the interface document) returns its range, offset and ``bitpos`` as handed over, with flags 0x80.
It produces no words, does not count in the sequence number and does not change the group state.
A ``part`` other than 0 is malformed on the first unit after reset or after a unit with ``group_end`` set.
The model flags no decode error in a well-formed unit, and it rejects a ``TransCoeffLevel`` outside 16 bits as a model error.

Test vectors
------------

``python3 -m model.gen_cases`` writes every case into ``tests/cases/<case>/`` from fixed seeds.
Every file starts with ``// generated by model/gen_cases.py``, which ``$readmemh`` skips, and holds one hexadecimal word per line.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``meta.hex``
     - 8 x 32 bits
     - descriptors, units (malformed included), bitstream words, coefficient words, reconstruction words, 64x64 units, flags (bit 0: the case contains deliberate errors), 0
   * - ``tu.hex``
     - 64 bits
     - every descriptor in order
   * - ``ad.hex``
     - 64 bits
     - per unit: range [8:0], offset [17:9], bit position in the first word [24:18], word held back by the parser [31:25] (counted from the unit's first word, 0 for none), words sent [47:32]
   * - ``bs.hex``
     - 128 bits
     - the words of every unit in order, bit 127 first
   * - ``ret.hex``
     - 64 bits
     - per unit: range [8:0], offset [17:9], ``bitpos`` [37:18], flags [45:38]
   * - ``coef.hex``
     - 280 bits
     - {info[23:0], data[255:0]} of every coefficient word
   * - ``rec.hex``
     - 280 bits
     - {info[23:0], data[255:0]} of every reconstruction word

The words sent for a unit start at the word holding its first bit and run two or three words past the word holding its last bit, so that prefetch and discard are exercised.
A malformed unit is sent three words.
Consecutive units can overlap by a word, and ``bs.hex`` repeats such a word.

The encoder in the model writes one arithmetic-coded stream per case.
Between units it codes one to six parser bins on four contexts of its own (60 % context-coded, the rest bypass), so each unit starts at an arbitrary range, offset and bit position.
The stream ends with a terminating bin and random padding.
The model then plays the parser's part. It decodes the parser bins, hands each unit to the block model, checks the decoded levels against the encoder's, and resumes from the returned state.

.. list-table::
   :header-rows: 1

   * - Case
     - Descriptors
     - Units
     - Bitstream words
     - Coefficient words
     - Reconstruction words
     - Content
   * - ``workload``
     - 17
     - 16
     - 75
     - 5888
     - 6144
     - the sustained workload below
   * - ``sizes``
     - 44
     - 42
     - 155
     - 2315
     - 2315
     - every luma size from 4 to 64 in each direction, with and without chroma, coded flags cycled
   * - ``tools``
     - 35
     - 34
     - 325
     - 720
     - 874
     - transform skip on every component with and without ``ts_rc_off``, joint Cb-Cr in every mode and sign, dependent quantization, sign data hiding, LFNST and MTS flags cleared and kept, escape codes including the 17-one prefix, and six dependent-quantization luma blocks with two odd levels far from DC
   * - ``wavefront``
     - 21
     - 13
     - 54
     - 312
     - 312
     - initialization and four CTU rows with snapshot save and restore
   * - ``dense``
     - 3
     - 2
     - 162
     - 320
     - 320
     - a 32x32 and a 64x64 luma unit with every coefficient significant and large
   * - ``isp``
     - 6
     - 5
     - 20
     - 96
     - 96
     - four 32x8 subpartitions (``group_end`` 0, 0, 0, 1, chroma with the last) and an ordinary unit
   * - ``malformed``
     - 24
     - 18
     - 63
     - 54
     - 54
     - reserved commands 4 to 7, an initialization of the reserved type 3 and seven malformed unit descriptors between good units
   * - ``small``
     - 4
     - 3
     - 11
     - 19
     - 19
     - three small units for reset and back-pressure runs
   * - ``joint_small``
     - 4
     - 3
     - 10
     - 17
     - 19
     - a 16x8 unit with a joint Cb-Cr block of two words in each chroma component, then two small units, for a reset with the block's first Cr word inside the block
   * - ``held``
     - 37
     - 36
     - 156
     - 36
     - 36
     - 36 luma 4x4 units under dependent quantization, 15 of them with a word that the parser holds back, so the decoder waits for bits right after a decided bin

The ten cases of the table hold 19,966 expected output words, as their ``meta.hex`` files give them.
The ``narrow`` case of the entropy decoder's unit bench is written by ``tests/unit/entropy_cases.py`` from the same model.

Sustained workload
~~~~~~~~~~~~~~~~~~

The ``workload`` case defines the figure ``unit_cycles``.
It is a context initialization (``SliceQpY`` 32, initialization type 2) followed by 16 units of 64x64 luma with both 32x32 chroma blocks and no back-pressure.
Units 3, 7, 11 and 15 are joint Cb-Cr units (modes 1, 2, 3 and 2).
No block is transform-skipped, and every unit uses dependent quantization with ``qp_y`` from 30 to 36.
Each luma block holds 24 to 40 level draws clustered at low frequencies, and each coded chroma block 1 to 6.
Cb and Cr are coded with a probability of 0.8 each outside the joint units.

The units average 190 bits each, which at 8K and 60 frames per second comes to about 90 Mbit/s, a typical broadcast rate at moderate QP.
The model counts these context-coded bins per unit, including the last position prefixes and the ``sb_coded_flag`` bins:

.. list-table::
   :header-rows: 1

   * - Figure
     - Minimum
     - Mean
     - Maximum
   * - context-coded bins per unit
     - 123
     - 155.8
     - 182

Note that a unit with chroma sends 384 words to the reconstruction port, so the port itself needs 384 cycles per unit at one word per cycle.

Dense blocks
~~~~~~~~~~~~

Both units of the ``dense`` case decode 1,871 context-coded bins.
They break down as 1,791 pass-1 bins (the budget of 1,792 less the remainder below 4), 18 last-prefix bins and 62 ``sb_coded_flag`` bins.
Pass 1 reaches 448 coefficients and the other 576 are coded with ``dec_abs_level``.
The 64x64 unit codes only its 32x32 zero-out region, so it matches the 32x32 unit.

Model and its tests
-------------------

The model is plain Python 3.11 and needs no package beyond pytest for its tests.
``python3 -m pytest model/tests`` runs in about 3 s.
The tests cover:

* encoder and decoder round trips on random units of every size and with every tool, in long streams with interleaved commands,
* the arithmetic coder on its own, including the handover of range, offset and bit position,
* the bin budget on dense blocks of several sizes, and the use of ``dec_abs_level`` when it runs out,
* dequantization, the transform-skip residual and the joint expansion against values worked out by hand,
* the word order on both ports, malformed descriptors and the subpartition group,
* the snapshot (the ``wavefront`` case gives different results when save and restore are ignored),
* the committed vectors against a fresh generation, so stale vectors fail.

Flipping one initValue (``sig_coeff_flag`` ctxInc 0 of initialization type 2, from 17 to 18) in a copy of the model made the stale-vector test and the spot-value test fail.

The decoder and the encoder in the model share one description of the syntax, which either reads or writes each bin.
A round trip therefore proves that the binarizations, the arithmetic coder and the level reconstruction are consistent with each other, but not that they are the standard's.
The model has not been compared with another decoder or with conformance bitstreams.
