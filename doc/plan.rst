Pika-RFC block plan
===================

Pika-RFC combines the partial channel impulse responses (CIRs) of a multi-millisecond ranging session. Each fragment brings 512 complex taps for each of four antennas. We align every fragment to the running sum in delay and phase, add it into one accumulator SRAM per antenna, and after the last fragment stream the combined CIR east and report the first path. The block is one flat ASAP7 hard macro, closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with eight 256x128 single-port SRAMs. The chip has one combiner, which serves its four receive antennas.

This document is the specification of the block. The ports and registers, the handshakes and the outcome of every collision are in the Pika-RFC interface specification. The reference model follows this document bit for bit.

Data flow
---------

Taps move west to east at one tap index (all four antennas) per cycle.

- Ingest (``rfc_ingest``) accepts the correlator bus, pairs consecutive taps so that each SRAM word holds two taps, and writes the fragment into the free bank of the fragment buffer. It checks the header and the fragment order, and paces the bus (see Sequencing).
- The fragment buffer (``rfc_frag_buffer``) is four SRAMs in two banks. FB0 holds antennas 0 and 1 of bank A, FB1 antennas 2 and 3 of bank A, FB2 and FB3 the same for bank B. Fragment k goes to bank A when k is even and to bank B when k is odd.
- The sequencer (``rfc_sequencer``) runs the session. It starts the drift estimator, computes the fragment's alignment parameters once, runs the combining pass and then the output stream.
- The drift estimator (``rfc_drift_est``) runs for fragments 1 to N-1. It correlates antenna 0 of the new fragment against the running sum of antenna 0 over a 64-tap window at three lags. Antenna 0 is therefore always combined: bit 0 of ``LANE_MASK`` always reads one.
- Four correction lanes (``rfc_lane``) each take one antenna's taps in order, interpolate (``rfc_interp``), round (``rfc_round``) and rotate (``rfc_cordic_rot``).
- Four accumulators (``rfc_accum``), one per antenna, add the lane's taps into their SRAM by read-modify-write.
- The first-path detector (``rfc_fp_detect``) watches the final fragment's write-back after the output shift, and reports as soon as the first path is decided.
- The output (``rfc_output``) streams the 512 combined taps east after the final pass.
- The register port (``rfc_cfg_port`` in clk_cfg, ``rfc_regs`` in clk_core) carries the north request/acknowledge handshake across the clock boundary.

Memories and word layouts
-------------------------

Every SRAM is a ``fakeram_256x128`` behind ``rfc_sram``, which holds the address, write-data and read-data channel registers. A read requested in cycle c returns its data, registered, in cycle c+3. The macro has no write mask, so every write is a whole word.

.. list-table::
   :header-rows: 1

   * - memory
     - word w, bits
     - contents
   * - FB0 to FB3 (antennas a, a+1)
     - [31:0], [63:32], [95:64], [127:96]
     - tap 2w of a, tap 2w+1 of a, tap 2w of a+1, tap 2w+1 of a+1
   * - ACC0 to ACC3 (antenna a)
     - [31:0], [63:32], [95:64], [127:96]
     - I and Q of tap 2w, I and Q of tap 2w+1

A fragment-buffer tap is 32 bits with I in [15:0] and Q in [31:16], as on ``cor_data``. An accumulator tap is two signed 32-bit values.

Arithmetic
----------

All values are two's complement. ``>>>`` is an arithmetic shift right (floor). ``sat_b(v)`` clamps v to the signed b-bit range.

Header
  With the first tap: fragment number k (8 bits), predicted phase P (16 bits, 2^16 is a full circle), predicted drift Dp (signed 16 bits, 1/256 tap).

Integer lag
  d0 = (Dp + 128) >>> 8, in -128 to +128.

Running-sum scaling
  For fragment k >= 1 the running sum holds k fragments. s'[n] = sat_16(ACC0[n] >>> (2 + ceil(log2 k))), for I and Q separately (shift 2 at k = 1, 10 at k = 129 to 254). A rotated tap reaches 76,324, which the extra bit keeps below 2^15 for k a power of two.

Correlation
  For l in -1, 0, +1 and n = W to W+63: C(l) = sum of x[n+d0+l] conj(s'[n]), with x the new fragment's antenna-0 taps and x[t] = 0 for t outside 0 to 511. Re = xI sI + xQ sQ, Im = xQ sI - xI sQ. Products are exact 16 x 16 and the sums are held in 40 bits, which cannot overflow (\|Re\| <= 2^37).

Vectoring CORDIC
  Angles are held in 20 bits, 2^20 being a full circle. ATAN[i] = round(atan(2^-i) 2^20 / 2 pi) = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5 for i = 0 to 15. The input is X = Re C >>> 8 and Y = Im C >>> 8 in 32 bits. If X < 0 then x = -X, y = -Y and z = 2^19, else x = X, y = Y and z = 0. For i = 0 to 13: if y >= 0 then x += y >>> i, y -= x >>> i (both from the old x and y), z += ATAN[i], else x -= y >>> i, y += x >>> i, z -= ATAN[i]. The magnitude M(l) is the final x (about 1.647 \|C\| / 256, unsigned 32 bits). The angle is z modulo 2^20, taken as its upper 16 bits.

Three-point fit
  num = M(+1) - M(-1) and den = 2 (2 M(0) - M(-1) - M(+1)). If num = 0, delta = 0. Otherwise, if den <= 0 or \|num\| >= den, the peak lies at or beyond a neighbour lag, so delta = +256 or -256 by the sign of num and the sticky ``FIT_LIMIT`` status bit is set. Otherwise delta = sign(num) floor(256 \|num\| / den), in -255 to +255. delta is in 1/256 tap.

Applied phase and delay
  Fragment 0 uses theta = P and D = Dp. A later fragment uses theta = angle of C(0) and D = 256 d0 + delta when M(0) > EST_THRESHOLD, and theta = P and D = Dp otherwise. The comparison is strict, so a window that lies wholly outside the fragment (C(0) = 0, whose CORDIC angle is meaningless) never applies an estimate at the reset threshold of zero. The residual phase angle - P and delta are kept for debug. delta takes 10 bits, since +256 and -256 do not fit in 9. D is held in 17 bits.

Interpolator
  m = D >>> 8 and p = ((D & 255) + 8) >> 4; if p = 16 then m = m + 1 and p = 0. m is held in 9 bits. y[n] = sum over j = -1..2 of h_p[j] x[n+m+j], with x[t] = 0 for t outside 0 to 511, for I and Q separately. h_p is the cubic convolution kernel (Catmull-Rom) at fraction p/16, scaled by 64 and rounded half away from zero. Every row must sum to exactly 64, so that the interpolator has unity gain at every phase. Where rounding leaves a row at 63 or 65, the row is instead the set of integers nearest the exact weights (least squared error) that sums to 64. Row 16-p is then row p reversed:

  .. list-table::
     :header-rows: 1

     * - p
       - h[-1]
       - h[0]
       - h[1]
       - h[2]
     * - 0
       - 0
       - 64
       - 0
       - 0
     * - 1
       - -2
       - 63
       - 3
       - 0
     * - 2
       - -3
       - 62
       - 6
       - -1
     * - 3
       - -4
       - 59
       - 10
       - -1
     * - 4
       - -5
       - 56
       - 15
       - -2
     * - 5
       - -5
       - 51
       - 20
       - -2
     * - 6
       - -5
       - 47
       - 25
       - -3
     * - 7
       - -4
       - 41
       - 30
       - -3
     * - 8
       - -4
       - 36
       - 36
       - -4
     * - 9
       - -3
       - 30
       - 41
       - -4
     * - 10
       - -3
       - 25
       - 47
       - -5
     * - 11
       - -2
       - 20
       - 51
       - -5
     * - 12
       - -2
       - 15
       - 56
       - -5
     * - 13
       - -1
       - 10
       - 59
       - -4
     * - 14
       - -1
       - 6
       - 62
       - -3
     * - 15
       - 0
       - 3
       - 63
       - -2

  Rounding alone gives the four rows below, which sum to 63 or 65 and would add a fragment on those phases with about 1.6% less or more gain. The exact weights are scaled by 64.

  .. list-table::
     :header-rows: 1

     * - p
       - rounded (sum)
       - used
       - exact
     * - 1
       - -2, 63, 2, 0 (63)
       - -2, 63, 3, 0
       - -1.758, 63.398, 2.477, -0.117
     * - 2
       - -3, 62, 6, 0 (65)
       - -3, 62, 6, -1
       - -3.062, 61.688, 5.812, -0.438
     * - 14
       - 0, 6, 62, -3 (65)
       - -1, 6, 62, -3
       - -0.438, 5.812, 61.688, -3.062
     * - 15
       - 0, 2, 63, -2 (63)
       - 0, 3, 63, -2
       - -0.117, 2.477, 63.398, -1.758

  The largest weight error over the sixteen rows is 0.5625/64 (h[2] of row 2 and h[-1] of row 14), against 0.5/64 with rounding alone. Rows 4 and 12 keep their rounded sets. Every weight in them lies exactly halfway between two integers, so several sets that sum to 64 are equally near, and the rounded set is one of them (run gain_01).

Round
  r = sat_16(round(y / 64)), rounding to nearest with ties away from zero: (y + 32) >>> 6 for y >= 0, and -((-y + 32) >>> 6) for y < 0.

Rotation directions
  The rotation is by -theta. phi = -theta modulo 2^16, q = ((phi + 8192) >> 14) & 3, and r = phi - 16384 q taken as a signed 16-bit value (-8192 to 8191). z = 16 r in 20 bits. For i = 0 to 15: d_i = 1 if z >= 0, else 0; z -= ATAN[i] when d_i = 1 and z += ATAN[i] when d_i = 0. The quadrant q and the sixteen bits d_i are the same for every tap and lane of a fragment, so the sequencer computes them once.

Rotate
  (x, y) = (I, Q) of r, sign-extended to 18 bits, then turned by q quarter turns: q = 1 gives (-y, x), q = 2 gives (-x, -y), q = 3 gives (y, -x). For i = 0 to 15: if d_i = 1 then x -= y >>> i, y += x >>> i, else x += y >>> i, y -= x >>> i (both from the old values). The result is (x, y) in 18 bits, with the CORDIC gain of about 1.647 left in. No step can overflow, because the largest magnitude is 1.647 x 46,341 = 76,324.

Accumulate
  Fragment 0 writes ACC[n] = rotated tap, sign-extended. Fragments 1 to N-1 write ACC[n] = sat_32(ACC[n] + rotated tap), for I and Q separately. Accumulators of masked antennas are left untouched.

Output shift
  For the programmed shift S (0 to 16): o = sat_16(v) when S = 0, else o = sat_16((v + 2^(S-1)) >>> S), computed without overflow. This rounds to nearest with ties toward plus infinity. A masked antenna gives o = 0.

First path
  m[n] = sum over enabled antennas of \|oI\| + \|oQ\|, with \|-32768\| = 32768 (19 bits). With the noise window start NS and length 2^L, SUM = sum of m[n] for n in NS to NS + 2^L - 1 (taps beyond 511 count as absent), and the threshold is T16 = (SUM x F) >> L, in 1/16, where F is the unsigned 8.4 factor. Tap n is tested when it lies in the search window (SS to SE, inclusive) and n >= NS + 2^L, so the noise window has ended. The first tested tap with 16 m[n] > T16 is the first path: ``fp_found`` = 1 and ``fp_index`` = n. Its fraction is measured back from tap n: f = 0 when n = 0 or 16 m[n-1] > T16, else f = min(255, floor(256 (16 m[n] - T16) / (16 (m[n] - m[n-1])))). The reported position is ``fp_index`` - ``fp_frac`` / 256 taps, so a fraction of zero always means tap n. If no tested tap crosses, the report has ``fp_found`` = 0, ``fp_index`` = 0 and ``fp_frac`` = 0.

Sequencing
----------

A session is N fragments (1 to 255), numbered 0 to N-1 in order. The configuration registers are copied when a fragment 0's first tap is accepted, and that copy serves the whole session: ingest, lanes, accumulators, detector and output. A first tap counts as accepted when it leaves the ingest's input buffer, which can be a few cycles after its transfer on the bus.

For each fragment k the sequencer runs these steps:

1. Ingest writes the fragment into its bank.
2. For k >= 1, once the fragment is in its bank and the previous pass has written back, the estimator runs (at most 100 cycles).
3. The sequencer forms theta, D, m, p, the coefficient set and the rotation directions (at most 20 cycles).
4. The combining pass streams taps x[m-1] to x[m+513] of all four antennas from the bank, one index per cycle, into the lanes. Each lane drops the first three taps while its window fills and passes 512 taps to its accumulator.
5. For the final fragment, the detector watches the write-back and reports, and once the write-back has ended the output streams the CIR.

Ingest pacing and order
  The first tap of fragment k >= 1 leaves the ingest's input buffer only once step 3 for fragment k-1 has ended, so that the pass of fragment k-1 is running. Its last tap then cannot arrive before that pass is near its end, and the report bound holds for back-to-back fragments. The first tap of a fragment 0 leaves the buffer only once the block is idle: every earlier pass has written back, the previous session's CIR has streamed out and its report has been accepted. A fragment whose number is not the one expected is accepted on the bus and discarded, the sticky ``ORDER`` status bit is set, and the session becomes invalid until the next fragment 0. A fragment 0 always abandons an incomplete session and starts a new one. An invalid session produces no CIR and no report.

Budgets
  With the estimator at 100 cycles, the parameters at 20, the pass at 512 and about 30 cycles of lane and accumulator latency, the sustained period is about 662 cycles (limit 700). The report leaves at most about 120 + 512 + 30 + 30 = 692 cycles after the final fragment's last tap (limit 850), plus up to 30 cycles while the previous pass drains.

Pipeline
--------

The latencies below are in clk_core cycles and come from the RTL. A latency of n means that a result is valid n cycles after the cycle in which its input was valid.

Input buffer and ingest
  Every west input goes into the two-entry input buffer (``rfc_skid_buffer``), and ``cor_ready`` is that buffer's own flop. A beat that transfers in cycle c is at the head of the buffer in c+1 and leaves it in the same cycle, unless it is a first tap that must wait. Ingest registers it into its antenna slice in c+2. For every odd tap the bank write is requested in c+2, the SRAM wrapper registers it in c+3, and the macro writes at the end of c+3. Each SRAM of the bank is written every other cycle, one word for two taps. The last tap of a fragment raises ``frag_done`` in c+2, and the sequencer holds the fragment as pending from c+3.

Tap stream
  ``rfc_tap_stream`` reads a run of consecutive tap positions from one bank. The first tap is on ``tap_data`` 5 cycles after the start: one cycle to load the position, three for the read through the SRAM channel registers, and one for the realignment register. Each word is read once, at its even tap or at the first tap of a run that starts on an odd one, so one SRAM read serves two taps. Positions outside 0 to 511 issue no read and give zero. A pass streams 515 taps of all four antennas. An estimator run streams 66 taps of antenna 0 and leaves the upper SRAM of the bank idle.

Drift estimator
  The estimator and the ACC0 running-sum stream are started together by the sequencer, and ``done`` comes 94 cycles after ``start``, which is 89 cycles after the first x tap.

  .. list-table::
     :header-rows: 1

     * - cycle after start
       - step
     * - 5 to 70
       - x taps x[W+d0-1] to x[W+d0+64] from the tap stream
     * - 7 to 70
       - s taps ACC0[W] to ACC0[W+63], s tap j with x tap j+2
     * - 8 to 71
       - s' scaled and saturated to 16 bits
     * - 9 to 72
       - products of the three lags, each 16 x 16 product formed as two 16 x 8 halves (the s' low byte unsigned, the high byte signed)
     * - 10 to 73
       - 40-bit sums, final in cycle 73
     * - 74 to 88
       - three iterative vectoring CORDICs, one step a cycle for 14 steps, then ``done`` of the CORDIC
     * - 89 to 94
       - fit: numerator and denominator, three times the denominator, four radix-4 digits of the restoring divider, then ``done``

Sequencer parameters
  After the estimator's ``done``, or when a fragment 0 is taken, the sequencer registers theta and D in one cycle, then m, p and the coefficient set in the next, and starts ``rfc_rot_dir``. That unit runs the rotation-direction CORDIC two steps a cycle for eight cycles and raises its ``done`` one cycle later, and the pass is launched in the cycle after that. The pass therefore starts 12 cycles after the estimate, against the 20 allowed in the sequencing steps.

Lane
  The lane's output is valid 12 cycles after the tap that completes its window.

  .. list-table::
     :header-rows: 1

     * - cycle
       - stage
     * - 1
       - window of four taps, ``window_valid``
     * - 2
       - eight 16 x 8 products (four taps, I and Q)
     * - 3
       - four-way sums in 26 bits
     * - 4
       - round to 16 bits and the quadrant pre-rotation
     * - 5 to 12
       - rotation CORDIC, two iterations a stage over eight stages

Accumulator
  An even tap from the lane waits one cycle for its odd partner. In a merging pass the read of the word goes out with the even tap and returns, registered, three cycles later. The sum is written two cycles after the odd tap. Reads and writes therefore take alternate cycles of the single port. The written taps go to the detector as the write-back stream, each 4 cycles after the lane produced it, and ``wb_last`` comes with tap 511. The pass ends one cycle later.

First-path detector
  Each write-back tap passes capture, the output shift, the antenna magnitudes and the sum m in four stages. Three delay stages then hold m back until the threshold of the last noise tap is ready, since the threshold needs the noise sum and two more stages for the product (two 27 x 6 partial products, then their sum and the shift). The compare stage decides 8 cycles after the deciding tap's write-back (tap SE when no tap crosses). ``fp_valid`` rises one cycle later when the fraction is 0 or no tap crossed, and 19 cycles after the write-back when the fraction has to be divided (nine steps of a restoring divider).

Output
  The output starts the cycle after ``wb_last`` of the final pass. It issues one read of all four accumulators every other cycle, and each word gives two taps through one pair of shifters per antenna. The first beat is valid 8 cycles after the start, and with ``cir_ready`` high the last of the 512 beats is valid 519 cycles after the start. An 8-tap FIFO covers the round trip from a read decision to the beat, so ``cir_ready`` backpressure only stops new reads and never one already issued.

Register crossing
  The host side raises ``req_level`` at the first clk_cfg edge that sees ``cfg_req``. The core synchronizes it in two edges, takes the access in the next cycle (write, or the read value into ``rdata_hold``) and raises ``ack_level`` one cycle later. The host side synchronizes that in two clk_cfg edges and raises ``cfg_ack`` at the next. The ``test=reset_cfg`` run measured 30.0 ns from ``cfg_req`` to ``cfg_ack`` low for a write, with the testbench's host.

Cycle budget
------------

The figures are printed by the top-level testbench on the RTL. The fragment period and the report latency follow from the pipeline above.

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
     - limit
     - source
   * - fragment period, back to back
     - 642
     - 700
     - ``test=workload``
   * - report, workload (first path at tap 199)
     - 373
     - 850
     - ``test=workload``
   * - report, worst of the edge cases (no tap tested, decided at tap 511)
     - 559
     - 850
     - ``test=edges``, case ``fp_edges_noise_end``
   * - report, back to back with the first path at tap 511
     - 685
     - 850
     - derived below

In a back-to-back session the pass of fragment k-1 starts in cycle L. It keeps the accumulators busy for 536 cycles: 5 to the first tap, 514 more to the last of the 515 taps, 12 in the lane, 4 to the last write-back and one to end the pass. Fragment k's first tap leaves the input buffer in L+1, so its last tap transfers in L+511 at the earliest and the fragment is pending from L+514. Its estimator starts when the pass ends, in L+536, and its own pass starts 94 + 12 cycles later, in L+642. This is the measured period.

For the report we count from T, the cycle in which the final fragment's last tap transfers, to the rise of ``fp_valid``. Back to back, T is L+511, so the estimator can start only at T + 25, when the previous pass ends, and the final pass starts at T + 25 + 94 + 12 = T + 131. Tap n of that pass is written back at T + 131 + 5 + 3 + 12 + 4 + n = T + 155 + n, and the report follows 19 cycles later, at T + 174 + n. This gives 373 at tap 199, as measured, and 685 at tap 511. The margin against 850 is 165 cycles. A session of one fragment needs no estimate and no wait, so its report leaves at T + 58 + n, or T + 48 + SE when no tap crosses. That gives the 559 cycles of ``fp_edges_noise_end``, whose search ends at tap 511.

Lane count
----------

Synthesis of the first integrated RTL gave 61,102 cells at LANES = 4 (``runs/place_01.rst``). The synthesis of RTL 5f4f665 gave 60,550, split by unit as below (``runs/place_02.rst``).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - estimator (``u_est``)
     - 13,774
     - 1,328
   * - lane, each of four
     - 5,954
     - 758
   * - detector (``u_fp``)
     - 5,643
     - 836
   * - output (``u_out``)
     - 4,930
     - 1,728
   * - fragment buffer (``u_fb``)
     - 2,595
     - 1,240
   * - accumulator 0, with the running-sum stream
     - 1,630
     - 623
   * - accumulators 1 to 3, each
     - 1,358 to 1,376
     - 526
   * - ingest
     - 1,502
     - 763
   * - sequencer, registers, register port, reset synchronizers and glue
     - 2,555
     - 500

In the synthesis report by module of the current RTL, which no run record holds yet, each SRAM wrapper with its channel registers is about 430 cells of its unit. A two-lane build would drop two lanes (11,908 cells) and add the antenna selection in front of the lanes and a second pass in the sequencer, a few hundred cells, so we estimate it at about 49,000 cells.

The four-lane block is the main product. A two-lane build (``rfc_lanes2``) is the derivative that the specification allows, described below.

Two-lane build
--------------

The two-lane build is the same RTL compiled with ``RFC_TWO_LANES`` defined, which names the top ``rfc_lanes2`` and sets LANES = 2. It keeps the ports, the register map, the four fragment-buffer SRAMs, the four accumulators with their SRAMs, the estimator, the detector and the output. Lanes 2 and 3 are left out, and each remaining lane serves two antennas in two passes over the fragment. The combined CIR and the report are bit for bit those of the four-lane block, because every antenna still gets the same interpolation, rounding, rotation and saturating sum. Only their timing changes. Any other LANES value stops elaboration with a fatal error.

Passes
~~~~~~

The passes follow the word layout of the fragment buffer, where antennas 0 and 1 sit in the lower SRAM of a bank (FB0 or FB2) and antennas 2 and 3 in the upper one (FB1 or FB3).

.. list-table::
   :header-rows: 1

   * - pass
     - SRAM read
     - lane 0
     - lane 1
     - runs when
   * - lower
     - FB0 or FB2
     - antenna 0 into ACC0
     - antenna 1 into ACC1
     - every fragment
   * - upper
     - FB1 or FB3
     - antenna 2 into ACC2
     - antenna 3 into ACC3
     - antenna 2 or 3 is in the session mask

Both passes use the fragment constants (m, p, coefficients, rotation) that the sequencer formed once for the fragment. The estimator is unchanged and runs before the lower pass, on antenna 0 and the ACC0 running sum. A lane takes part in a pass only while the antenna that it serves in that pass is in the mask, so a masked antenna's lane stays idle for that pass and its accumulator is neither read nor written.

.. list-table::
   :header-rows: 1

   * - session mask
     - passes
     - lane 0
     - lane 1
   * - 0011 (antennas 0 and 1)
     - lower
     - antenna 0
     - antenna 1
   * - 0101 (antennas 0 and 2)
     - lower, upper
     - antenna 0, then 2
     - stopped (antenna gate shut)
   * - 1001 (antennas 0 and 3)
     - lower, upper
     - antenna 0, then idle
     - idle, then antenna 3
   * - 1111
     - lower, upper
     - antenna 0, then 2
     - antenna 1, then 3

Pass control
~~~~~~~~~~~~

``rfc_pass_control`` sits between the sequencer and the datapath. The sequencer launches the lower pass exactly as it launches the four-lane pass. The pass control keeps the launch's bank and first tap, and whether the fragment is the final one. When the session uses antenna 2 or 3, it hides the lower pass's ``wb_last`` from the sequencer and starts the upper pass in the next cycle: the same tap stream from the upper SRAM, with a new ``pass_start`` for the accumulators. The upper pass's ``wb_last`` then ends the fragment's work in the sequencer, which starts the next estimate or, after the final fragment, the output. The ``wb_last`` seen by the pass control is the OR of the four accumulators', because in the upper pass antenna 2 may be masked while antenna 3 is not.

The pass flag ``upper`` resets to the lower pass, is set when the upper pass starts and returns to lower with the upper pass's ``wb_last``. It changes only between passes, when the lanes and accumulators hold no taps, so the lane inputs, lane enables and accumulator inputs are switched by it without a hazard. The fragment buffer takes its own copy of the flag with every stream start, and an estimator stream always starts with it low, so the estimator reads antenna 0 from the lower SRAM whatever pass came before.

Detector stream
~~~~~~~~~~~~~~~

The detector needs all four antennas' final sums of a tap together, as in the four-lane block, but after a final upper pass ACC0 and ACC1 were written one pass earlier. During the final upper pass the pass control therefore reads ACC0 and ACC1 through their output read ports at the address of each pair that the upper pass completes, in the cycle of the pair's odd tap. The channel register returns the word three cycles later, which is the cycle in which ACC2 and ACC3 put the low tap of the same pair on the write-back stream, and holds it through the high tap. The read strobe comes from the OR of the two lanes' output valids, so it runs when only antenna 2 or only antenna 3 is in the session. The pass control raises the write-back valid for both taps. A masked antenna 1 is not read, because its accumulator is stopped, and the detector drops the stale word as it drops every masked antenna: its capture registers are gated by the mask and its magnitude is forced to zero. Neither SRAM port is busy then, since antennas 0 and 1 take no taps in the upper pass and the output starts only after it. The detector starts with the final pass, the upper one when it runs and the lower one otherwise. When antennas 2 and 3 are both masked the detector sees the four-lane stream of ACC0 and ACC1.

Pacing and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~

Ingest of fragment k >= 1 waits until the last pass of fragment k-1 has started (the upper pass when the session uses antenna 2 or 3), instead of the only pass. The bank that fragment k+1 will overwrite is then read by no pass, and the report bound holds back to back. A pass keeps the accumulators busy for 536 cycles (Cycle budget), and the upper pass starts one cycle after the lower pass's ``wb_last``, so the two passes take 1,072 cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - cycles
     - limit
   * - fragment period, back to back
     - 1,072 for both passes, then 94 + 12 to the next lower pass
     - 1,178
     - 1,400
   * - report, back to back, tap n
     - lower pass at T + 131 as in the four-lane block, upper pass 536 later, report 43 + n after that
     - T + 710 + n, 909 at tap 199 and 1,221 at tap 511
     - 1,400
   * - report, session of one fragment, no tap crossing
     - four-lane 559, plus 536
     - 1,095
     - 1,400

With antennas 2 and 3 masked the two-lane build runs one pass and its figures are the four-lane block's. The testbench measures the period and the report latency on the two-lane build and holds them to 1,400 cycles.

Clock gating
~~~~~~~~~~~~

Each lane runs on a clock from its own gate (``u_cg_lane0``, ``u_cg_lane1``) in the top, and each accumulator on the clock of its antenna gate ``g_antenna[N].u_cg_antenna``, N = 0 to 3, with its SRAM clock below it. Since a pass takes less than half of the fragment period, these gates open only for the passes that use them, not for the whole busy time as the four-lane block's antenna gates do. The estimator, which works for 94 cycles of each fragment, runs on a clock from ``u_cg_estimate``, open from its start to its done:

.. list-table::
   :header-rows: 1

   * - gate
     - enable, with ``| ~rst_n``
   * - ``u_cg_lane0``
     - ``(cfg_mask[0] & lower_active) | (cfg_mask[2] & upper_active)``
   * - ``u_cg_lane1``
     - ``(cfg_mask[1] & lower_active) | (cfg_mask[3] & upper_active)``
   * - ACC0
     - ``lower_active | estimate_active | follow_active | out_active``
   * - ACC1
     - ``cfg_mask[1] & (lower_active | follow_active | out_active)``
   * - ACC2, ACC3
     - ``cfg_mask[N] & (upper_active | out_active)``
   * - ``u_cg_estimate``
     - ``estimate_active``, from ``est_start`` to ``est_done``

``lower_active`` and ``upper_active`` come from the pass control and run from the cycle of the pass's start (its ``pass_start``) to the cycle of its ``wb_last``, so that the edge after ``wb_last`` clears the last valid flops. ``follow_active`` is the final upper pass, in which ACC0 and ACC1 are read for the detector, ``estimate_active`` the estimator's run, in which ACC0 streams the running sum, and ``out_active`` the output's start and its pending time, in which every accumulator is read. ``cfg_mask[0]`` always reads one. The first layout, with only lane 1 and ACC1 to ACC3 gated and those open while busy, gave a full load of 64.9% of the four-lane block's, and these enables 63.2% (runs lanes2_01 and lanes2_02). Inside the lane every stage gate is enabled by the lane's ``enable``, which is the mask bit of the antenna that it serves in the current pass. In the fragment buffer the two lane slices ``g_lane[L]`` are gated by the mask bit of the antenna that the slice carries in the current pass, and each SRAM of the bank is read only in its own pass. The estimator, detector and output are unchanged. At least 90% of the flops are gated, as in the four-lane block.

Floorplan
~~~~~~~~~

The outline is derived as the four-lane one was, from the synthesized area at 54% starting utilization, counting standard cells and SRAMs, with a core about 1.6 times as wide as tall and 1.08 um to the die on every side. Release 1.2's synthesis has 19,997 um2, of which each lane (``rfc_lane`` with its interpolator and rotator) is 841 um2 and the eight SRAMs 11,236 um2. Without two lanes, and with about 60 um2 for the pass control and the lane selection, we expect about 18,370 um2, so a core of about 34,000 um2, about 233 x 146 um. At the two-lane RTL freeze (commit 727527a) synthesis gave 49,096 cells and 18,366 um2, and the flow derived a core of 34,407 um2 from the rule, rounded to rows and sites, at an effective utilization of 54.0% (run lanes2_01). The outline is written as fixed numbers in ``flow/lanes2.mk``: a core of 234.684 x 146.610 um (1.08 to 235.764 um by 1.08 to 147.690 um, 1.60 to 1) and a die of 236.882 x 148.861 um, which is 35,262 um2. The floorplan check holds the two-lane settings and database to these numbers and the die area to 35,200 to 35,300 um2.

The SRAM row of the four-lane block is 196.24 um long and 84 um tall (Floorplan), so it still fits the core as one row in the same order and orientations, placed by the same script. The west and east columns are 19.2 um wide and the north and south strips 31.3 um tall. Lane 0 is planned in the north strip and lane 1 in the south strip, each between its fragment-buffer channel and its accumulator channels, and the estimator in the south strip and the west column. The output and the detector (about 1,490 um2) would fill a 19.2 um east column to about 92%, so they are planned in that column and the east ends of both strips, about 55% in all. The pins stay on the four-lane sides, with clk_core and rst_core_n in the middle of the south edge. The west edge of 148.9 um carries 171 pins, about 0.87 um apart, and the east edge 151 pins.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - bound
   * - setup at SS in ``func`` and ``shift``, hold at FF and SS
     - at least 0
   * - report after the final fragment's last tap, and sustained fragment period
     - at most 1,400 cycles each
   * - synthesized cells
     - about 49,000, ceiling 98,000
   * - static IR drop, SLVT share, gated flops
     - as the four-lane block: 2%, 28%, 90%
   * - idle standard-cell power
     - at most 15% of the two-lane build's own full load
   * - full load (both lanes, four antennas)
     - at most 60% of the four-lane block's full load on the same workload case, each over its own workload window
   * - a session of two antennas
     - measured and recorded against the two-lane build's full load

The idle target is held against the two-lane build's own full load, which is stricter than the specification's 15% of four-lane full load, and the idle figure is also recorded against the four-lane full load. The full-load ratio is the specification's two-active-lanes target read for a build of two lanes. Two lanes do the work of four in about twice the time, so per cycle they switch about as much as two lanes of the four-lane block at a lower duty, while the estimator, detector and output run once per 1,178 cycles instead of 642 and the clock tree is smaller. If c is the share of the four-lane full load that does not scale with work (leakage, the tree up to the gates that stay open while busy, ungated flops), the ratio is about c + 0.545 (1 - c), which meets 60% only for c up to about 12%. The four-lane idle run (8.1%) bounds c from below. If the measured ratio misses, the ACC1 to ACC3 antenna gates and ``u_cg_lane1`` can be opened only for their own pass, the follower reads and the output instead of all of ``busy``.

Measured on the release layout, the full load is 12.77 mW, 63.3% of the four-lane block's, and the target is missed after three attempts (runs lanes2_01 and lanes2_02). The window ratio of the workload runs is 0.586 rather than 0.545, because the window also holds the output of the CIR, and the idle floor of 1.20 mW is paid in every cycle, so even with every other branch gated perfectly the ratio would be about 59.8%. The idle run takes 9.4% of the two-lane full load and the session of antennas 0 and 1 takes 91.2%, since it runs one pass of both lanes per fragment and the fragments then come every 642 cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - clocks
   * - clk_core
     - 943 ps (func), 10 ns (shift)
     - everything but the north port logic
   * - clk_cfg
     - 4 ns (func), 10 ns (shift)
     - ``rfc_cfg_port``

The two clocks are asynchronous. The register crossing is a request level and an acknowledge level through ``rfc_sync``, with address, write data and read data held and qualified by them, and bounded by set_max_delay of one clk_core period with hold cut.

The crossing is the only path between the clocks. The payload (write flag, address and write data) is loaded in the same clk_cfg edge that raises ``req_level``, and the core samples it only in the cycle after its synchronizer shows the request, at least two clk_core edges later. ``rdata_hold`` is loaded in the access cycle, one cycle before ``ack_level`` rises, and the host side samples it only once its own synchronizer shows the acknowledge. A bound of 943 ps in both directions (set_max_delay with -ignore_clock_latency) therefore settles every payload bit before the level that qualifies it can be seen, and hold is cut because the receiver only samples held values.

Each reset asserts at once in ``rfc_reset_sync`` and releases on the second edge of its own clock. Logic behind it acts on the synchronized reset synchronously. The core reset has one synchronizer. ``rfc_port_release`` takes its second stage through one more clk_core flop, which the pin clears at once, and that flop alone gates ``cor_ready``, ``cir_valid`` and ``fp_valid``, away from the reset tree. The core's ports therefore open one edge after its logic in every release, whichever edge the first stage resolves on. The flop's D is low whenever the pin releases, so it needs no synchronizer of its own. The input buffer takes a beat only when the beat transfers (valid and ``cor_ready`` both high), and no east unit can hold a valid beat in the cycle after the release, so no beat is taken or given that did not transfer. The register port has one reset and one synchronizer, which gates ``cfg_ack`` and clears the port's logic on the same edge. While a domain is in reset its ports accept nothing: ``cor_ready``, ``cir_valid``, ``fp_valid`` and ``cfg_ack`` are low. The minimum length of either reset is 16 clk_cfg cycles (64 ns), which covers its synchronizer and the other side's handshake synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - Every core flop takes its reset value at the next clk_core edge, and the session is abandoned. ``cor_ready``, ``cir_valid`` and ``fp_valid`` fall at once, because they are ANDed with the port flop, which the pin clears. The SRAMs keep their contents, which are no longer valid. ``ack_level`` is cleared, so a register access that the host side still holds is taken again after the release.
   * - ``rst_cfg_n`` alone
     - ``cfg_ack`` falls at once and ``req_level`` at the next clk_cfg edge. The held payload stays, so the core completes an access that it has already taken and then drops ``ack_level``. After the release the host side issues no request for two edges, until its acknowledge synchronizer shows the core's real level.
   * - both
     - Each side clears as above. The payload, the core's sample of it and ``rdata_hold`` have no reset, so neither reset can change a value that the other side may still be reading.

The longest loop that a reset must clear is the handshake across the clocks. From a clk_cfg reset, the request level falls within one clk_cfg cycle, the core clears its acknowledge about three clk_core cycles later, and the host side needs two more clk_cfg edges to see it, about four clk_cfg cycles in all. The minimum of 16 clk_cfg cycles covers this four times over, and it covers the two-edge release of both synchronizers.

In ``shift`` mode ``scan_en`` and ``test_mode`` are high, both clocks run at 10 ns, every clock gate is open through its test enable, and ``test_mode`` takes the reset synchronizers out so that the reset pins act directly. In ``func`` both are low.

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - case analysis
     - port delays
   * - func
     - ``rfc_func.sdc``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - west 380 ps, east 470 ps, north 1.8 ns on clk_cfg
   * - shift
     - ``rfc_shift.sdc``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - 2.0 ns on every port
   * - layout
     - ``rfc_flow.sdc``
     - none
     - as func

Layout times the functional clocks with both test inputs free, so that the scan paths from flop to flop get hold repair as well. In ``func`` the reset pins are bounded to the synchronizers' clear pins by set_max_delay of 943 ps, and removal is not checked there because the synchronizer releases on its own clock. In ``shift`` the reset pins drive the logic directly and are timed as inputs. The layout constraints time the reset pins as ``shift`` does, arriving at the mean clock edge, so that hold repair also meets removal at the synchronizer clears.

The test-mode bypass in ``rfc_reset_sync`` and ``rfc_port_release`` is built from a kit inverter and AO22 cell inside the wrapper. Synthesis had mapped the written mux to an OA222 with a redundant consensus term, which kept a path from the reset pin through the cell with ``test_mode`` low, and the crossing check of the sign-off failed on it.

Clock gating
------------

Every pipeline stage of every lane, the ingest slices of each antenna, the estimator, the output, the detector and the SRAM channel registers sit behind ``rfc_clock_gate``. A stage's enable is the previous stage's valid flop ANDed with the lane's mask bit, and the synchronized reset is ORed into every gate enable except the three below. Valid and handshake flops are not gated, so a stage can always clear its valid. One gate drives at most 64 flops. At least 90% of the flops must be gated.

Three gates keep the reset out of their enable, because a reset load would move a value that crosses the clock boundary while the other side may be sampling it:

- the payload gate in ``rfc_cfg_port`` (enable ``issue``), so that a clk_cfg reset leaves the payload of an access that the core has already taken;
- the payload sample in ``rfc_regs`` (enable ``take``), so that a core reset never samples the payload while the host side may be loading a new one;
- ``rdata_hold`` in ``rfc_regs`` (enable on a read access), because the host side may still be taking the word when a core reset arrives.

These flops start unknown and are read only after an access has loaded them.

Antenna clocks
~~~~~~~~~~~~~~

The lane and accumulator of antennas 1 to 3 run on a clock of their own, ``clk_antenna[N]``, from a gate at ``g_antenna[N].u_cg_antenna`` in ``rfc_top``. The gate sits high in the tree, above the 17 stage gates of the lane, the 10 of the accumulator, the 31 valid, counter and channel flops of the two that are not gated, and the accumulator's SRAM clock. Antenna 0 has no such gate, because ``LANE_MASK`` bit 0 always reads one (interface specification, Registers), so its lane and ACC0 stay on clk_core.

.. list-table::
   :header-rows: 1

   * - input
     - value
     - reason
   * - enable
     - ``(cfg_mask[N] & busy) | ~rst_n``
     - the session's mask bit while the block is busy (the ``BUSY`` status: a session open, a fragment in work, a pass, an estimate or an output pending), and open during the core reset so that every flop below takes its reset value
   * - test enable
     - ``scan_en``
     - open in ``shift``, so that the chains shift through the lane and accumulator flops

The mask is the snapshot of ``LANE_MASK`` (a clk_core register, written through the register crossing) that ``rfc_ingest`` takes when a fragment 0 leaves the input buffer. That only happens while the block is idle, that is with every pass written back, the previous CIR streamed and its report accepted (Sequencing). A newly masked antenna's pipeline is therefore empty when its gate shuts, and its valid flops hold 0. A newly unmasked antenna's gate opens on the edge after the snapshot, since the session is open from its fragment 0. Once the last CIR beat and the report are out the block is no longer busy and every antenna gate shuts, so the branches stop while idle whatever the last session used. The lane sees its first tap and the accumulator its ``pass_start``, on which it also loads its first-pass flag, only after the fragment has been written into the fragment buffer, at least 256 cycles later (512 taps written as pairs), so nothing that the antenna must see reaches it while its gate is still shut.

The snapshot register ``cfg_mask`` now has a reset, to 0001. Without it the gates would run on an unknown enable after power-up. After a core reset every antenna gate is open while the reset is applied, and the lanes and accumulators take their reset values. The stage gates below are open during the reset as well, since the reset is ORed into their enables. Once the synchronizer releases, the three gates shut until the next fragment 0 opens those of its session. A core reset in mid-session therefore leaves the lanes and accumulators reset and stopped, which is what the session abandon asks for. The accumulators' SRAMs keep their contents, as before.

The SRAM clock of ACC1 to ACC3 is hung below its antenna gate, so it stops with the antenna. The hanging script (``flow/cts.tcl``) follows the ungated branch above the channel flops up to the first gate and accepts an antenna gate as the top of that branch. ACC0 and the fragment buffer SRAMs hang on the ungated tree.

The enable is launched from ``cfg_mask``, whose flop is clocked at a leaf of the tree, and captured at the antenna gate, which is clocked near the top. The path gets the difference of the two latencies (about 230 to 290 ps at SS on release 1.3) on top of its own delay. In run signoff_06 the worst antenna gate enable (from ``u_ingest.next_k``) had 116 ps of setup at SS, which leaves about 6 ps at 833 ps before thresholds (Speed grade). Hold on that path gains the same difference.

The gating watch finds the antenna gates by their path (``.dut.g_antenna[N].``). Its mask follows the snapshot as the gates do: it takes the session's mask at the edge where the snapshot's own clock gate opens, and it checks that each fragment 0 is snapshot after its acceptance at the port and before its fourth tap, and that no snapshot comes without a fragment 0 waiting. A fragment 0 can wait in the input buffer while the old session finishes, and the old session's antennas are still busy then. The watched run ``mask_change`` sends five sessions back to back, each masking antennas that the one before used (1111, 0011, 1011, 0101, 1001), and a watch that took the mask at port acceptance fails on it.


The gating check (``scripts/gated_flops.tcl``) traces each flop's clock back to a gate or a port. On release 1.1 it found 11,308 of 11,632 flops (97.2%) behind the gates, with at most 64 flops on one gate. The ungated flops are valid, handshake and control flops, and those of lanes and accumulators 1 to 3 are now behind their antenna gates.

Scan
----

Synthesis maps every flop to a DFFHQN of its scan-ready kind, and layout swaps each one for the SDFH of the same drive and threshold after the floorplan (``flow/scan_swap.tcl``). The asynchronous-clear flops of the reset synchronizers and the core's port flop have no scan twin and stay off the chains. After global placement ``flow/scan_stitch.tcl`` stitches sixteen chains by location:

- chains 0 to 14 take the clk_core flops in columns from west to east, split evenly, and each runs north up the west half of its column and back down the east half, so that both of its ends lie near the scan pins on the south edge;
- chain 15 takes the clk_cfg flops alone, so no chain crosses between the clocks and no lockup latch is needed;
- a chain never ends on the first stage of a synchronizer;
- each chain ends in a buffer to its ``scan_out`` pin.

Once the clock tree is built, ``flow/scan_restitch.tcl`` reorders every chain within its own flops. The flops are grouped by the clock net that drives them (a leaf of the tree or a gate's output), the groups are taken in order of falling mean clock arrival at the slow corner, and within a group the next flop is the nearest one. A flop then captures no later than its predecessor launches, except where two groups have nearly the same arrival, so the shift paths need few hold buffers. As in the first stitch, a tail that is the first stage of a synchronizer moves one place up. The head keeps the scan input's net and a new buffer drives ``scan_out`` from the new tail, because the buffers after the old tail can carry functional loads after repair.

SDFH has only a QN output, and each flop's scan input takes the previous flop's QN, so every flop inverts. A chain of odd length therefore returns its input inverted at ``scan_out``. Chains 0 to 14 hold 769 or 770 flops and chain 15 holds 77 (run signoff_02). ``scan_en`` reaches the scan flops through a buffer tree that repair builds.

Clock tree
----------

clk_core enters at the middle of the south edge, under the SRAM row, so that the tree starts equally far from both halves. The SRAM clock pins are taken off the clock net before the tree is built (``flow/cts_pre.tcl``), and the tree builder builds the tree from the placed sinks. The built tree is then evened out (below), and each SRAM clock pin gets a buffer of its own beside the pin, hung on a net of the register tree above the flops that drive the SRAM (``flow/cts.tcl``). For ACC1 to ACC3 that net lies below the antenna gate.

The structure is set by the gates rather than by the tree builder's settings:

.. list-table::
   :header-rows: 1

   * - level
     - sinks
     - count
   * - upper tree, from the port
     - stage gates of the shared units, lane 0 and ACC0, the three antenna gates, ungated flops, SRAM clock buffers of ACC0 and FB0 to FB3
     - 178 gates, 223 flops, 5 SRAM buffers
   * - below each antenna gate
     - the 27 stage gates of its lane and accumulator, their 31 ungated flops and the SRAM clock buffer of the accumulator
     - 3 branches
   * - below each stage gate
     - its flops, at most 64
     - 11,300 flops in all

Without the antenna gates the upper tree served 256 gates, 316 ungated flops and 8 SRAM buffers with 280 buffers (1.18 mW at the tree step, placement estimate). With them it has 114 buffers and 0.72 mW, in every activity run (run cts_03). The tree builder keeps its own cluster and cell choices. Clusters sized from the sink density (32 flops within 25 um, from a median gate of 44 flops over 17.5 um at 0.33 flops per um2), weaker leaf or tree cells and a skew bound of 20 ps were each tried, and each gave more buffers or more hold buffers (run cts_03).

Hold repair and branch balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layouts of nearly the same netlist had come out with 1,700 to 3,300 hold buffers. Run clock_variance_01 traced this to three causes, and each has its own remedy.

.. list-table::
   :header-rows: 1

   * - cause (run clock_variance_01)
     - remedy
   * - The tree builder leaves each gated branch a few ps off its target, with a sign that changes with every placement (standard deviation of the branch means 5 to 8 ps at FF). Wide register copies between gates fail hold at FF even without skew, so a few ps of offset moves a bus by 30 to 150 buffers.
     - The tree is tuned once after it is built. The copies stay under their own gates (below).
   * - The SRAM has a flat 50 ps hold at both corners. An SRAM clock 60 ps ahead of its flops at SS is only about 30 ps ahead at FF, so an SRAM near that target got 100 to 250 buffers on its inputs.
     - Each SRAM clock net is chosen by the SRAM's own hold and setup slack, not by a fixed advance (below).
   * - Hold was repaired twice, at the tree step on placement estimates and after global routing, and both repairs also padded ends that met the 10 ps margin. Flops with hold buffers ended a median 37 to 45 ps above the margin.
     - Hold is repaired once, after global routing, and only ends that miss the margin get buffers.

The tree step runs in this order: the tree is built, tuned, the SRAM clocks are hung on it, the scan chains are restitched by clock arrival, and setup is repaired. Hold is repaired after global routing.

The wide register copies are the skid to head registers of the input buffer, ``written_high`` of each accumulator to the detector's tap registers, SRAM read data to the output's high half, the output's high half to its low half, and ingest to the fragment buffer's write data. Three of them, and both copies of ACC0, run between sibling gates of the upper tree. For ACC1 to ACC3 the other two cross from the antenna branch to the upper tree, so their clock paths part above the antenna gate and the 5% derate falls on about 230 ps of unshared tree at SS (about 12 ps of hold at FF, against about 5 ps between siblings). Both kinds keep hold buffers on layouts where the capture branch lands later than the launch branch, 605 on the release 1.4 layout and 271 on a second placement of the same netlist (run clock_tree_01).

None of the copies moves under one gate. The two gates of each pair open on different conditions (for example the skid gate when a beat must wait and the head gate when the head takes one, or ``write_valid`` of the accumulator and ``capture`` of the detector). Under a shared gate the capture register would either load in cycles where its own stage takes nothing, or need a recirculating mux on every bit, which costs more area and power than the buffers. The timer checks hold on every edge of both branches whatever their enables, so the copies are timed as if both gates were always open, and the remedy acts on the tree and the repair.

The tuning is one call of the router's own tree repair. It makes up to two rounds, and a round is kept only where the worst slack of its clock does not get worse. On the four-lane placement it took the skew estimate of clk_core from 59.0 to 45.9 ps and moved the stage gates' clock arrival about 50 ps earlier, mostly by faster cells in the upper tree (run clock_tree_01). The whole tree then draws 3.38 mW at full load, 2.19 mW in the two-lane run and 1.07 mW idle, against 3.51, 2.27 and 1.16 mW on release 1.2, with the same 808 clock cells.

The SRAM clock net is chosen among the nets of the ungated branch above the SRAM's ungated channel flops (its enable and read-control flops), from those flops up to the port, or up to the antenna gate where the SRAM's accumulator sits below one. A net below any stage gate is never a candidate, so the SRAM sees every edge of its clock. For each candidate the flow times the SRAM's inputs and outputs with the placement's wires. Of the nets that leave at least the 10 ps hold margin before any hold buffer, at both corners, on every SRAM input and on the read data into the channel registers, the one with the largest of the smaller of the write setup slack (into the SRAM) and the read setup slack (out of it) is taken. Where none meets the margin, the one with the most hold slack is taken. The SRAM's read data goes straight into the channel registers and its inputs come straight from them, so setup is far from binding. On the four-lane tree step of release 1.4 the chosen nets put the SRAM clocks 54 to 130 ps ahead of their flops at SS, with 13.8 to 22.2 ps of hold and at least 465 ps of write and 650 ps of read setup slack before repair (run clock_tree_01). These SRAM figures rest on its typical-only timing view and are estimates.

Hold is repaired after global routing with a margin of 10 ps, at both corners, in the same call as setup repair, which runs first. Ends that meet the margin get no padding, and the setup repair at that step changes only the cells of paths that fail, so it does not speed up short paths that met. The margin was set from the 1 ps gap between the layout's worst FF hold and the sign-off's on release 1.1. Without padding many ends sit near the margin, and on the release 1.4 layout the gap reached 12.4 ps on one end at SS (run clock_tree_01).

The port registers at the west and east edges are held by the sign-off to their mean clock arrival at every corner (5% of the period or 30 ps for ASAP7). The west data registers sit behind the input buffer's stage gates, and the handshake flops are ungated. The west registers arrive within a few ps of the clock's mean, so their hold buffers do not come from a late clock. They come from the 0 ps minimum input delay, counted from that mean, against the flop's hold, the 8 ps hold uncertainty and the 10 ps margin. The constraints count the ``BUFx4_ASAP7_75t_R`` that drives every input, so the integration notes keep that demand.

The insertion delay of the four-lane block at SS splits by level as follows, late arrivals on the extracted layouts of releases 1.3 and 1.4 (run clock_tree_01). The upper tree pads the shared units' stage gates to the depth of the antenna branches, and the tuning took about 40 ps out of the tree above the stage gates.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.3
     - release 1.4
     - aim
   * - port to antenna gates
     - 176 to 183 ps
     - 132 to 143 ps
     - at most 170 ps
   * - antenna gate
     - 31 to 39 ps
     - 30 to 32 ps
     - at most 40 ps
   * - stage gates, below an antenna gate or on the upper tree
     - 311 to 403 ps (median 340 ps)
     - 267 to 353 ps (median 298 ps)
     - at most 360 ps
   * - stage gate
     - 32 ps median, 43 ps at most
     - 33 ps median, 45 ps at most
     - at most 45 ps
   * - stage gate to flops
     - 58 ps median, 121 ps at most
     - 46 ps median, 117 ps at most
     - median at most 60 ps
   * - every clk_core flop
     - 410 to 464 ps
     - 350 to 405 ps
     - at most 420 ps

The two-lane build's flops arrive at 416 to 470 ps at SS in release 1.4 (407 to 516 ps in release 1.3), above the aim of 420 ps. Its accumulators sit below antenna gates and its lanes below gates of their own, and the tuning changed no cell threshold on its tree (run clock_tree_01).

clk_cfg has a tree of its own of about 100 ps.

Power
-----

Every stage gate's enable comes from a valid flop, and each antenna gate's from the session mask and the busy status, so while the block is idle every gate is shut. The idle floor is then the upper tree, the gate cells on it, the ungated flops of the shared units, the SRAM clock buffers of ACC0 and the fragment buffer, and leakage. The estimator is gated outside its run.

The lane mask of the session closes every per-antenna part of a masked antenna for the whole session, and for antennas 1 to 3 the antenna gate also stops the branch of the tree that serves the lane and the accumulator, with their ungated flops and the accumulator's SRAM clock:

.. list-table::
   :header-rows: 1

   * - unit
     - gated by the mask
   * - ingest
     - the antenna's input and pairing slices, loaded only with a fragment's first beat, and the upper data half of the two-entry input buffer (antennas 2 and 3), loaded only for a first beat, the taps of a fragment 0, or a session that uses antenna 2 or 3. Whether the taps belong to a fragment 0 is registered from the header when the first beat enters the buffer, because the snapshot is taken only when that beat leaves it
   * - fragment buffer
     - FB1 and FB3 writes and reads and their channel registers when antennas 2 and 3 are both masked, and the antenna's tap slice
   * - lane
     - every stage of the lane
   * - accumulator
     - every read, write and channel register
   * - detector
     - the antenna's capture and shifted-tap registers, and the magnitudes of antennas 2 and 3, loaded once at the start
   * - output
     - the antenna's capture registers, the FIFO half of an antenna pair that is wholly masked, and the output register half of that pair, loaded with zeros once at the start

On the release 1.4 layout the two-lane run takes 56.5% and the idle run 7.7% of the four-lane standard-cell power (19.75 mW at the typical corner, run clock_tree_01), against 57.0% and 8.1% of 20.16 mW on release 1.2 (run signoff_04). ``runs/power_01.rst`` breaks the runs down by unit and class, and ``runs/power_02.rst`` the clock tree of release 1.1 by branch, which is where the antenna gates came from. On release 1.1 the branches, gate pins and ungated flops that serve only antennas 2 and 3 drew 0.33 mW in the two-lane run, and the upper tree 1.5 mW in every run. Release 1.2 missed the aim of 57% by 0.04 point with 3,324 hold buffers. Release 1.4 has 1,375, drawing 0.21 mW at full load against 0.50 mW, and its clock tree draws 3.38 mW against 3.51 mW.

Floorplan
---------

The outline was derived at RTL freeze and is now written as fixed numbers in ``flow/config.mk`` (``DIE_AREA`` and ``CORE_AREA``), so that a later netlist cannot move the pins or the SRAM row. At freeze the core was sized for 54% starting utilization, counted as standard cells and SRAMs together, at 1.6 times as wide as tall and with a margin of 1.08 um to the die on every side. For the frozen netlist (run place_03 in ``runs/runs.csv``) the flow derived a core of 37,598 um2 from that rule, rounded to rows and sites, and reported an effective utilization of 54.1%. The fixed core is 245.27 x 153.29 um (1.08 to 246.348 um by 1.08 to 154.373 um) and the die 247.4 x 155.5 um, which is 38,463 um2 against the bounds of 38,400 to 38,500 um2 that the outline must keep. The floorplan check in CI fails if the settings or the database leave these numbers.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - from
   * - SRAM (``fakeram_256x128``)
     - 16.72 x 84.0 um, pins on M4 along one long edge
     - LEF
   * - channel between the two macros of a pair
     - 14.0 um
     - ``flow/macros.tcl``
   * - gap between the backs of two pairs
     - 2.16 um (two halos of 1.08 um)
     - ``flow/macros.tcl``, ``MACRO_PLACE_HALO``
   * - SRAM row
     - 4 x (2 x 16.72 + 14.0) + 3 x 2.16 = 196.24 um
     - derived
   * - west column (ingest) and east column (output, detector)
     - (245.27 - 196.24) / 2 = 24.5 um each
     - derived
   * - north and south strips
     - (153.29 - 84.0) / 2 = 34.6 um each, less or more by up to 1.08 um
     - derived

``flow/macros.tcl`` finds the eight SRAMs by their instance paths and places them west to east as FB0, FB2, FB1, FB3, ACC0, ACC1, ACC2 and ACC3. The left macro of each pair is mirrored (MY) and the right one is R0, so both pin edges face the channel between them, which is meant for the wrapper's address, write-data and read-data registers. The row is centred east to west. It is placed on the cell row nearest the middle whose height is also on the M4 track grid (both meet every 2.16 um), so that every SRAM pin sits on a track. This is why the two strips can differ by up to 2.16 um. We plan lanes 0 and 1 in the north strip and lanes 2 and 3 in the south strip, each from its fragment-buffer channel east to its accumulator channel, and the estimator in the south strip and the ingest column. The flow sets no regions, so this is where the placer is expected to put them, not a fence. The SRAM obstruction covers M1 to M4 only, so buses cross the row on M5 to M7. ``flow/taps.tcl`` adds a tap cell to every short row piece in the channels that the tap step left bare.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - ports
   * - west
     - 171
     - ``cor_*``
   * - east
     - 151
     - ``cir_*``, ``fp_*``
   * - north
     - 75
     - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
   * - south
     - 36
     - ``clk_core`` and ``rst_core_n`` within 4 um of the middle, ``scan_*``, ``test_mode``

The core clock and reset enter in the middle of the south edge, under the SRAM row, so that the tree starts equally far from both halves.

The grid is built by ``flow/pdn.tcl``. Signals route on M2 to M7, and the clock on M4 to M7.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the cell rows
   * - M5
     - 0.12
     - 2.7
     - strap pairs over the cells and the SRAMs, dropping to the SRAMs' M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps
   * - M8, M9
     - 1.6
     - 21.6
     - straps at the chip grid's pitch, the block's supply pins

The V6 and V8 arrays are spread to cut pitches of 0.078 um and 0.114 um, because the default arrays break the via spacing and GDS wire rules. The sign-off measures static IR drop with each SRAM at 1.5 mW while active (0.47% on the four-lane block, run signoff_06).

The SRAM clock pins hang on the register tree ahead of the channel flops that drive them, on the net chosen by the SRAM's hold and setup slack (Clock tree). The SRAM's hold of 50 ps (55 ps with the 10% derate of its typical-only view) is the same at both corners, while the buffers are about twice as fast at FF.

Size and thresholds
-------------------

The locked ceiling is 100,000 cells, and the planned size about 50,000. The placed design of ``runs/place_02.rst`` holds 64,547 standard cells, 9,960 um2 with taps, port and repair buffers. SLVT is at most 28% of the cells. The SLVT check (``scripts/slvt_share.tcl``) gives 1.1% of 60,956 cells on the synthesized netlist of the current RTL and 4.6% of 63,951 cells after its global placement in the CI flow, and ``runs/place_02.rst`` records 8.6% after repair. LVT is unrestricted.

RTL freeze
----------

The RTL is frozen at commit cf7d881. At freeze the die is 247.4 x 155.5 um (core 245.3 x 153.1 um), the floorplan starts at 54% utilization counted as standard cells and SRAMs over the core, and the final layout reaches 58.9% (run signoff_02). From here an RTL change needs a reason from a report, a review or a failing test, and the outline stays as it is.

The two-lane build is frozen at commit 727527a, whose four-lane netlist is byte for byte that of release 1.2. Its outline is 236.882 x 148.861 um (Two-lane build, Floorplan), from 54% starting utilization, and run lanes2_01 records the freeze.

Spare cells and metal ECOs
--------------------------

A fault found after tape-out can be mended in the metal masks alone when the base layout already holds the cells that the fix needs. Both layouts therefore carry clusters of spare cells, which a metal change wires into the logic without adding, moving or resizing a cell. We size the spares by the changes that a block of this kind meets. Most are small edits in the register port or in a status path. The largest lies at the output, because every combined tap leaves through the 128-bit output register of ``rfc_output``, and a test across that word needs a tree of gates over all its bits.

.. list-table::
   :header-rows: 1

   * - change
     - example
     - spares needed
   * - changed compare or mux select
     - a register address decode of 6 bits
     - about 6 two-input gates
   * - new enable or status bit
     - a sticky status bit
     - about 5 gates and one flop
   * - inverted polarity
     - an enable of the wrong sense
     - one inverter
   * - tied constant
     - one bit of ``ID``
     - one or two gates
   * - test across one 128-bit output word
     - revision 2 (below)
     - about 300 two-input gates and 9 flops

Each cluster holds 21 cells, all RVT (``_ASAP7_75t_R``):

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - INVx1
     - 3
   * - BUFx2
     - 2
   * - NAND2x1, NOR2x1
     - 4 each
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1
     - 1 each
   * - SDFHx1 (scan flop)
     - 1
   * - TIELOx1
     - 1

The tie cell drives one net that holds every input of the cluster low, the flop's clock, data and scan pins included. A free spare then does not switch and draws leakage alone. Spares are never SLVT, because that leakage is paid for the life of the chip whether a change ever uses them or not. RVT is the library's middle threshold and the default of the base design.

The four-lane block has 83 clusters (1,743 cells), about 2.5% of its cells. The two-lane build has 61 clusters (1,281 cells). The count follows from the grid pitches below, which put the clusters where the logic is. A cluster holds 10 gates of the two-input class (8 of them NAND2 and NOR2, which the gate plans use), so a change of the largest class takes the NAND2 and NOR2 of about 35 clusters, and the four-lane block holds about two such changes. Revision 2 uses 375 of the 1,743 cells (66 of them buffers) and 9 of the 83 flops. The spares take about 0.5% of the core's area, and the spares check (``scripts/spares.tcl``) reports the exact utilization. In the east column, the fullest region, they take about a quarter of the free area, which the placer works around, since they are fixed before it runs.

Placement
~~~~~~~~~

``flow/spares.tcl`` runs after the power grid as the last hook of the floorplan (``POST_PDN_TCL``), and places the clusters before global placement. It finds the standard-cell regions by query from the SRAM row: the north and south strips over the whole width of the core, corners included, the west and east columns, and the channels between SRAMs that are wider than 5 um outside the halos (the channels of the four pairs, not the gaps between their backs). Each region gets a regular grid whose pitch is weighted by the logic density that the plan gives it:

.. list-table::
   :header-rows: 1

   * - region
     - holds
     - pitch (x by y)
   * - east column
     - output and detector, about 90% planned fill
     - 8 x 10.5 um
   * - channels
     - SRAM wrappers and the output FIFO
     - 12 x 14 um
   * - north and south strips
     - lanes, about 60% planned fill
     - 24 x 16 um
   * - west column
     - ingest
     - 18 x 28 um

A cluster fills the row eastward from its grid point and then the next row up, and its cells stay within about 12 um of the point. The M5 straps come in pairs, one pair every 2.7 um, and the via stacks from M2 up to each pair stand on every rail, where they would block the pins of a cell beneath them. The spares go in the gaps between the pairs, clear of the tap cells and the SRAM halos.

Each spare is placed FIRM, and global and detailed placement put the logic around it. It is marked dont_touch together with its tie net, so that repair neither removes nor buffers it. The spare flops are left unmarked, because the tree builder stops on a marked flop.

Spare flops
~~~~~~~~~~~

The clock pin of a spare flop is tied low with its other inputs. It then draws no clock power, puts no load on the tree, and needs no hold repair for a flop that holds nothing. The tied clock has these consequences for the checks:

- Scan. ``flow/scan_stitch.tcl`` leaves the spare flops off the chains, since a tied clock cannot shift. A spare flop that a metal ECO uses keeps its scan pins tied low and stays off the chains as well, and so do the gates between it and the scanned registers, whose capture from it must then be masked in the patterns. A used flop has a real clock and could join a chain in metal (its SI and SE pins are free wires).
- Gated flops. The gating check counts free spare flops apart, because they have no clock. A used spare counts again, as ungated, since it hangs on a free-running leaf.
- Equivalence. The equivalence check sees no state in an unused spare, which drives nothing and is not a register of the RTL.
- Four-state reset. An unused spare flop sees no edge and holds X, which reaches no output because nothing reads it. A used spare flop has no reset pin, so a metal change clears its state by logic from the core reset.

Metal ECO flow
~~~~~~~~~~~~~~

A metal ECO leaves the release's RTL and scripts as they are, so that make still rebuilds the signed-off database. The change goes in as follows:

#. The RTL change is a patch in ``eco/`` that make applies to a copy of the repository. The model tests, the testbench and the sign-off's function checks run on that copy.
#. ``eco/rev2_logic.py`` writes the logic difference at the registers as a plan of NAND2, NOR2 and INV gates. Every register of the layout has only QN and enters the logic inverted. The AND and OR trees are built by polarity (NAND2 from two true inputs, NOR2 from two inverted ones), which keeps inverters few.
#. A model test evaluates the plan as the layout would over random and planted vectors and holds it to the revision 2 rule. The sign-off's equivalence check proves the final netlist equal to the synthesized patched RTL.
#. ``flow/metal_eco.tcl`` maps each gate onto the free spare of its function nearest a point between its inputs and the register that it leads to. The point is moved toward that register by one part in the number of gates still to come, so that a tree closes on its register instead of wandering. A register that the change reads more than twice feeds it through a spare buffer, so that its own paths (``cir_valid`` drives a port) keep their load.
#. A spare flop hangs on a free-running clk_core leaf net (one that reaches the port through buffers and inverters alone) whose clock arrives within 20 ps of that of the registers it is timed against. The flop and the leaf are chosen together, so that the flop lies near its logic and its new branch of the leaf stays short, and a leaf takes at most two spare flops, so that the delay of its other flops moves by a few ps at most. A net above a clock gate or a leaf of a gate is never used, since it arrives up to 80 ps early or stops.
#. An x1 spare or a tapped register cannot drive a long wire within the sign-off's slew limit of 320 ps. Where the change puts a load more than 40 um from a net's driver, the far loads move to a free BUFx2 next to the driver, and a register's own loads stay where they are.
#. The outputs of replaced logic are disconnected and its cells stay in place. In revision 2 the D pins of three read-data registers move to new gates.
#. Only the nets whose pins changed lose their wires. Global routing runs incrementally and detailed routing follows, on M2 to M7 as in the base flow. The ECO's sign-off configuration names M1 to M7 and their vias as the layers that the change may rewire.
#. Antennas are checked after routing, and a violation stops the stage. No diode can be added in metal, so a violation is mended by the route's layers.
#. No cell is added, removed, moved or resized, fill included, and the sign-off bounds each of these counts at zero.
#. Timing is read on the extracted parasitics of the final report and by the sign-off. A hold miss that the rerouting causes on a neighbouring net is mended in metal too, by wiring a free BUFx2 or an INVx1 pair of a nearby cluster into that end's net as a delay cell.

Revision 2
~~~~~~~~~~

Revision 2 is the worked case of the largest class. It adds a sticky full-scale bit to ``STATUS`` and moves the version in ``ID`` to 2. The two-lane build keeps revision 1 (``ID`` 0x52460102).

.. list-table::
   :header-rows: 1

   * - register
     - field
     - revision 1
     - revision 2
   * - ``STATUS``
     - [11] SATURATED
     - reads 0
     - sticky, set by a valid output word with a full-scale component (0x7FFF or 0x8000), cleared by a write of one and by a core reset
   * - ``ID``
     - [15:8] version
     - 0x01 (0x52460104)
     - 0x02 (0x52460204)

The change is built in two stages of one cycle each. The first tests each of the eight 16-bit components of the output register for full scale, ANDs the result with ``cir_valid`` and registers it as a flag. The second ORs the eight flags into the sticky bit, with its clear. The sticky bit takes the core reset as the other status bits do. The flags have no reset and load 0 within one cycle of it from ``cir_valid``, which the core reset clears. The read data of ``STATUS`` bit 11 and ``ID`` bits 8 and 9 reach ``rdata_hold`` through new gates. The flag stage sets ``SATURATED`` one cycle later than a single stage would, so a write of one clears it only once two cycles have passed since the last full-scale word left the output register, as the interface specification states for revision 2.

We split the change for the metal change of release 1.5, which built it on the base layout's spare cells: long wires between spread clusters cost about 100 ps a stage on x1 cells, and a single stage of 12 gate levels missed the 943 ps period by over 500 ps on a first mapping. The core reset mend then changed every mask of the four-lane layout, so revision 2 is now laid out in full from its RTL with the four-lane flow (``make rev2-layout``). Its flops are ordinary scan flops on the chains, and its gates are synthesized, sized and placed like the rest. The metal ECO flow above, which built it on spares, runs at commit 49e51f2 and is outside the build.

Hold and setup headroom
~~~~~~~~~~~~~~~~~~~~~~~

The layout repairs hold once, after global routing, on the global-route estimate at both
corners. The sign-off times the routed layout on its own extraction, one corner per session.
The base layouts must keep hold of at least +3 ps and setup of at least +10 ps at sign-off on
both levels, so the margins of the layout's repair and of a repair in the ECO stage are
set from the gap between the view each repair times and the sign-off.

We measured the gap end by end on the release 1.4 layouts (run signoff_05). Every flop data
pin, SRAM input and output port is timed as the layout saw it after global routing
(``5_1_grt`` with its own constraints) and as the sign-off saw it (the routed layout, the
sign-off's SPEF and constraints of that corner). Our sign-off sessions reproduce the
sign-off's own slack within 0.001 ps on every end. The ECO view is the final layout with
its own SPEF read for both corners and the timer set as for the sign-off. The gap is the
layout's slack minus the sign-off's, so a positive gap means the layout saw more slack than
the sign-off.

Hold
^^^^

Ends under 30 ps of hold at sign-off, gap in ps:

.. list-table::
   :header-rows: 1

   * - view
     - level, corner
     - ends
     - p50
     - p90
     - p99
     - p99.9
     - max
   * - global route
     - four lanes, FF
     - 10,265
     - +0.5
     - +2.2
     - +8.6
     - +16.9
     - +21.9
   * - global route
     - four lanes, SS
     - 49
     - +1.0
     - +12.7
     - +18.6
     - +20.3
     - +20.4
   * - global route
     - two lanes, FF
     - 8,637
     - +0.5
     - +2.6
     - +8.0
     - +11.6
     - +20.5
   * - global route
     - two lanes, SS
     - 63
     - +2.2
     - +11.1
     - +17.3
     - +22.2
     - +22.8
   * - ECO
     - four lanes, FF
     - 10,265
     - +0.6
     - +1.5
     - +4.0
     - +5.3
     - +8.3
   * - ECO
     - four lanes, SS
     - 49
     - +0.2
     - +1.8
     - +4.5
     - +5.8
     - +6.0
   * - ECO
     - two lanes, FF
     - 8,637
     - +0.6
     - +1.4
     - +2.7
     - +3.7
     - +6.4
   * - ECO
     - two lanes, SS
     - 63
     - +0.1
     - +2.1
     - +6.2
     - +9.1
     - +9.5

At sign-off the four-lane block has 1 end under +3 ps at SS and 2 at FF (2 and 5 under
+6 ps), and the two-lane build 1 at SS and 3 at FF (2 and 14 under +6 ps). The worst end of
the four-lane block is 12.4 ps off its estimate, but it is not the end with the largest gap.
At SS few ends come near the margin, and the tail of the distribution lies there. At FF the
median gap is 0.5 ps and the 99.9th percentile is 11.6 to 16.9 ps.

Setup
^^^^^

Ends under 60 ps of setup at SS, gap in ps:

.. list-table::
   :header-rows: 1

   * - view
     - level
     - ends
     - p50
     - p90
     - p99
     - p99.9
     - max
   * - global route
     - four lanes
     - 276
     - -15.7
     - -8.3
     - +8.7
     - +16.0
     - +16.1
   * - global route
     - two lanes
     - 195
     - -16.6
     - -10.3
     - -6.3
     - -3.4
     - -3.3
   * - ECO
     - four lanes
     - 276
     - -5.6
     - -3.9
     - -0.7
     - +11.2
     - +11.3
   * - ECO
     - two lanes
     - 195
     - -8.0
     - -4.9
     - +4.2
     - +6.9
     - +7.4

Both views are pessimistic on paths between registers (largest ECO gap -0.7 ps on four
lanes, -3.2 ps on two lanes). The positive tail is made of paths from input ports. The
layout's constraints count the port budgets from ``u_lane0.window_new[48]``, the register
at the mean arrival on the tree step's placement, and keep it through routing. The sign-off
takes the register at the mean arrival of the extracted layout, ``u_ingest.bank`` at SS, so
the layout sees 11 to 16 ps more slack on ``cir_ready`` than the sign-off.

Margins
^^^^^^^

An end that the layout's repair lifts exactly to a margin M ends at M minus its gap at
sign-off. We modelled the repair on the measured ends (each end below M gets the missing
delay, and its sign-off slack moves by the same amount) and counted the ends left under
+3 ps at sign-off:

.. list-table::
   :header-rows: 1

   * - layout margin
     - 10 ps
     - 12 ps
     - 14 ps
     - 16 ps
     - 20 ps
     - 24 ps
   * - four lanes, FF and SS
     - 2, 1
     - 2, 1
     - 0, 1
     - 0, 0
     - 0, 0
     - 0, 0
   * - two lanes, FF and SS
     - 3, 1
     - 1, 1
     - 1, 1
     - 0, 1
     - 0, 1
     - 0, 1
   * - ends under the margin on the estimate, four and two lanes
     - 0, 3
     - 178, 157
     - 410, 468
     - 723, 805
     - 1,466, 1,479
     - 4,844, 4,084

No margin the layout can afford covers the whole tail: the two-lane end
``u_out.g_antenna[3].tap_low[18]`` (scan input) has a gap of 22.8 ps and would need 26 ps,
with about 4,800 ends under the margin. The layout's repair therefore takes the bulk and a
repair on the extracted layout in the ECO stage takes the tail.

- **Layout hold repair: 10 ps, unchanged** (``HOLD_SLACK_MARGIN``). A margin of 16 ps would
  leave one end under +3 ps in the model against 7, but puts 720 to 800 more ends under the
  margin on the estimate, and the hold-buffer bounds of release 1.4 rest on 10 ps.
- **ECO hold repair: 13 ps.** The largest ECO gap is 9.5 ps (two lanes, SS) and the
  99.9th percentile is at most 9.1 ps, so 13 ps keeps every measured end at +3 ps or more.
  With the layout at 10 ps the model leaves 180 ends (four lanes) and 414 ends (two lanes)
  under 13 ps at FF for this repair, against 35 and 107 with a layout margin of 16 ps.
- **ECO setup repair: 12 ps**, with the committed constraints read again on the extracted
  layout so that the port budgets count from the extracted tree's mean. On paths between
  registers the ECO view is pessimistic by 0.7 ps or more. If the constraints of the route
  stage are kept, paths from ports need 10 + 11.3, about 22 ps.

The repair in the ECO stage (``flow/headroom.tcl``) extracts the routed layout, reads it for
each corner, times it with the timer set as for the sign-off, and repairs, routes and
extracts again in rounds until both margins hold or a round gains nothing. Before it, the
stage gives a clock gate's loads beyond 40 um to a BUFx4 beside the gate. An ICGx1 cannot
drive such a wire: an SRAM clock hung on antenna 2's gate 121 um away put that whole branch
of the four-lane block 150 ps late and broke the sign-off's port skew.

A metal ECO reroutes the nets whose pins change, and their neighbours then see new coupling
that the base layout's timing has not seen. Full routing moved hold at FF by a median of
0.5 ps and by 2.2 to 2.6 ps at the 90th percentile (global route against sign-off above). A
rerouted neighbour gets only part of that. With 13 ps in the repair's own view and a largest
gap of 9.5 ps, the worst end of the base signs off near +3.5 ps, and that is what a metal
change may spend on its neighbours' hold. The metal ECO's layout is extracted and signed off
like any other, and an end that it takes below zero is mended in metal with a spare buffer
or inverter pair as a delay cell (Metal ECO flow).

These margins rest on two layouts of one release, and the model ignores the buffers' own
gap.

Speed grade
-----------

The speed grade ``rfc_fast`` is the four-lane block with clk_core at 833 ps (1.2 GHz). It has the same RTL (revision 1), ports, pin sides, outline, SRAM row and spare clusters as ``rfc``, so the chip can take either grade at the same place. Only the flow's constraints and settings change. The port budgets stay the same in absolute terms, because the correlator's output and the wire across the baseband do not get faster with our clock. The block therefore keeps 453 ps on the west edge and 363 ps on the east edge, less 28 ps of uncertainty, against 563 ps and 473 ps at 943 ps. The register crossing and the reset pins keep their bound of one core period, now 833 ps, and the uncertainty stays at 28 ps for setup and 8 ps for hold.

Budgets by path class
~~~~~~~~~~~~~~~~~~~~~

Every path loses 110 ps. The table gives each class's worst setup slack at SS in the sign-off of the 943 ps block (run signoff_06), what it needs at 833 ps, and how we close it. A class with less than 110 ps at 943 ps needs that much more speed from thresholds, sizing or placement, or a pipeline change.

.. list-table::
   :header-rows: 1

   * - class
     - worst at 943 ps
     - at 833 ps, unchanged
     - closed by
   * - SRAM read into its channel register (218 ps access in the SRAM's only view, which is typical, 240 ps with the 10% derate, and the wire to the wrapper)
     - +627 ps
     - +517 ps
     - nothing needed
   * - SRAM inputs from the channel registers
     - +514 ps
     - +404 ps
     - nothing needed
   * - accumulator read-modify-write (channel register, add, write register)
     - +47 ps (scan input), +61 ps (data)
     - -63 ps, -49 ps
     - LVT and SLVT on the adder, placement beside the SRAM pins
   * - estimator correlators (16 x 8 products and 40-bit sums)
     - +33 ps
     - -77 ps
     - thresholds and sizing
   * - interpolator (four-tap products, coefficient flops to held products)
     - +31 ps
     - -79 ps
     - thresholds and sizing
   * - rotation CORDIC stages, two iterations a stage
     - +23 ps (scan input), about +40 ps (data)
     - -87 ps, -70 ps
     - thresholds and sizing
   * - vectoring CORDIC and fit divider of the estimator
     - +43 ps, +48 ps
     - -67 ps, -62 ps
     - thresholds and sizing
   * - detector (magnitudes, threshold product, divider)
     - +27 ps
     - -83 ps
     - thresholds and sizing
   * - clock gate enables from the previous valid and the lane mask
     - +70 ps
     - -40 ps
     - thresholds, and the gate placed beside its enable logic
   * - ``cor_valid`` into the input buffer's head gate (west, 380 ps input delay)
     - +71 ps
     - -39 ps
     - thresholds on the enable logic, input buffer at the pin
   * - ``cir_ready`` into ``u_out.read_tap`` and the output gates (east, 470 ps input delay)
     - +45 ps, +64 ps
     - -65 ps, -46 ps
     - thresholds on the read decision, the decision logic beside the east pins

A class that misses by more than about 100 ps after placement would need a pipeline stage. None does at the first placement of the grade (run fast_01). With ideal clocks its worst setup slack at SS was +23 ps, and after the tree and global routing -5.3 ps, on ``cor_valid`` into the input buffer's head gate, which the ECO stage's repair then closed. If ``cir_ready`` into ``read_tap`` were to miss after routing, the east input would get a two-entry skid buffer, which adds one cycle to the read round trip and one FIFO entry and no report cycle. No stage is therefore added and the latencies of the Pipeline section hold. A stage in the lane, the tap stream or the accumulator delays both the previous pass's end and the final pass, so it adds two cycles to the back-to-back report and one to the fragment period. A stage in the estimator adds one to each, and one in the detector adds one to the report only. Read-modify-write stages come in pairs, because reads and writes take alternate cycles of the single port. The fragment period of 642 cycles leaves 58 against 700, so it bounds the stages outside the detector to 58, and the worst report, 685 cycles back to back with the first path at tap 511 (Cycle budget), leaves 165 against 850.

Flow settings
~~~~~~~~~~~~~

The grade's flow differs from the four-lane block's in two settings of ``flow/fast.mk``. The reset inputs get a port buffer after global placement like the data inputs, because the tree step's repair rebuilt logic straight onto ``rst_core_n``. The ECO stage repairs setup on the extracted layout to 16 ps instead of 12 ps, because the layout tool's reference register for the port budgets lies 3.3 ps from the sign-off's, and ``cor_valid`` into the head gate, repaired to 12 ps, signed off at +9.1 ps. With 16 ps it signed off at +16.7 ps (run fast_01).

Thresholds
~~~~~~~~~~

Synthesis maps for the 833 ps clock with all three thresholds and the same price on SLVT leakage as the 943 ps block, and the layout's repair swaps thresholds on failing paths. At SS an LVT inverter is about 20% faster than its RVT twin and an SLVT one about 32% faster. The clock-to-output of a scan flop falls from 97 ps (RVT) to 73 ps (LVT) and 59 ps (SLVT). LVT has no limit. SLVT must stay at or under 28% of the cells by the own count (``make slvt-share``), which leaves spares and fill out.

Hold
~~~~

Faster cells on short paths take hold slack away. An LVT or SLVT scan flop launches 24 to 38 ps sooner than an RVT one at SS. At FF the falling output, which binds hold, comes 9.5 ps (LVT) and 15.4 ps (SLVT) sooner at a light load and up to 12.3 and 19.8 ps at heavier loads, so scan paths and register copies between sibling gates, which are short by design, lose that much. After an SLVT launch, the 8 ps uncertainty, the derate and the 10 ps margin, a copy across an antenna branch is left with almost nothing, so hold repair must buffer such copies, and the number of hold buffers is bounded by class in the own clock report. The flow repairs hold after global routing with 10 ps of margin at both corners, as the 943 ps block does, and the ECO stage repairs the extracted layout to 13 ps. Both repairs insert RVT buffers, so they add no fast cells of their own. Hold buffers are reported by class with the own clock report, and more of them than the 943 ps block's 1,465 is expected.

Clock tree
~~~~~~~~~~

The tree is built as for the 943 ps block. The aim is the same, an insertion delay of at most 420 ps at SS at every flop, and about 35 ps of skew at the tree step (34 ps on the 943 ps block). A shorter tree gives the port paths almost nothing, since the port budgets are counted from the mean arrival at the registers and the tree's length cancels, apart from the 5% derate on it. What the port paths into clock gates lose is the gate's lead on the mean, which the tree's structure sets.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so at 1.2 GHz the same workload in cycles draws 943/833 = 1.13 times the dynamic power of the 943 ps block. The full load of 19.80 mW at TT (run signoff_06) then becomes about 22.4 mW, plus the leakage of the faster cells. Leakage at TT is small in both, so the idle and two-lane ratios stay about as they are (8.0% and 56.3%). The grade's limits take each SRAM at 1.7 mW, the 1.5 mW of the requirements scaled from 943 ps to 833 ps. The 943 ps block dropped 0.47% at 53.8 mW. With about 13% more current in every cell the drop grows to about 0.55%, well under the 2% limit, on the same grid.

Unit interfaces
---------------

Every unit takes ``clk`` (clk_core), ``rst_n`` (the synchronized core reset, active low, acted on synchronously) and ``test_en`` (``scan_en``, to the clock gates' test enable). Taps are packed as {Q, I}, I in the low half.

``rfc_lane``
  Inputs ``enable`` (the antenna's mask bit), the fragment constants ``coef`` (h[-1] in [7:0], h[0] in [15:8], h[1] in [23:16], h[2] in [31:24]), ``rot_quad`` [1:0] and ``rot_dir`` [15:0] (d_i in bit i), held during the pass. The tap stream ``in_valid``, ``in_first``, ``in_tap`` [31:0] carries x[m-1] to x[m+513] in order, one per cycle without gaps, ``in_first`` with the first. Outputs ``out_valid``, ``out_i`` [17:0], ``out_q`` [17:0]: the rotated taps n = 0 to 511 in order, one per cycle without gaps, a fixed latency after the input tap that completes their window. The lane's gates open only while ``enable`` is high.

``rfc_drift_est``
  Inputs ``start`` (a one-cycle pulse), ``scale_shift`` [3:0] (2 + ceil(log2 k)), the x stream ``x_valid``, ``x_tap`` [31:0] (x[W+d0-1] to x[W+d0+64], 66 taps, one per cycle without gaps, zero outside the fragment), and the running-sum stream ``s_valid``, ``s_i`` [31:0], ``s_q`` [31:0] (ACC0[W] to ACC0[W+63], 64 taps, one per cycle without gaps). The first x tap arrives no earlier than the cycle after ``start``, and s tap j arrives in the same cycle as x tap j+2. Outputs ``done`` (a one-cycle pulse at most 100 cycles after ``start``), then held until the next ``start``: ``angle`` [15:0], ``magnitude`` [31:0] (M(0)), ``delta`` [9:0] (signed) and ``fit_limit``.
