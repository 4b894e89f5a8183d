Pika-RFC block plan
===================

Pika-RFC combines the partial channel impulse responses (CIRs) of a multi-millisecond ranging session. Each fragment brings 512 complex taps for each of four antennas. We align every fragment to the running sum in delay and phase, add it into one accumulator SRAM per antenna, and after the last fragment stream the combined CIR east and report the first path. The block is one flat ASAP7 hard macro, closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with eight 256x128 single-port SRAMs. The chip has one combiner, which serves its four receive antennas.

This document is the specification of the block. The ports and registers, the handshakes and the outcome of every collision are in the interface specification (``interface.rst``). The reference model in ``model/`` follows this document bit for bit.

Data flow
---------

Taps move west to east at one tap index (all four antennas) per cycle.

- Ingest (``rfc_ingest``) accepts the correlator bus, pairs consecutive taps so that each SRAM word holds two taps, and writes the fragment into the free bank of the fragment buffer. It checks the header and the fragment order, and paces the bus (see Sequencing).
- The fragment buffer (``rfc_frag_buffer``) is four SRAMs in two banks. FB0 holds antennas 0 and 1 of bank A, FB1 antennas 2 and 3 of bank A, FB2 and FB3 the same for bank B. Fragment k goes to bank A when k is even and to bank B when k is odd.
- The sequencer (``rfc_sequencer``) runs the session. It starts the drift estimator, computes the fragment's alignment parameters once, runs the combining pass and then the output stream.
- The drift estimator (``rfc_drift_est``) runs for fragments 1 to N-1. It correlates antenna 0 of the new fragment against the running sum of antenna 0 over a 64-tap window at three lags.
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
  For l in -1, 0, +1 and n = W to W+63: C(l) = sum of x[n+d0+l] conj(s'[n]), with x the new fragment's antenna-0 taps and x[t] = 0 for t outside 0 to 511. Re = xI sI + xQ sQ, Im = xQ sI - xI sQ. Products are exact 16 x 16 and the sums are held in 40 bits, which cannot overflow (|Re| <= 2^37).

Vectoring CORDIC
  Angles are held in 20 bits, 2^20 being a full circle. ATAN[i] = round(atan(2^-i) 2^20 / 2 pi) = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5 for i = 0 to 15. The input is X = Re C >>> 8 and Y = Im C >>> 8 in 32 bits. If X < 0 then x = -X, y = -Y and z = 2^19, else x = X, y = Y and z = 0. For i = 0 to 13: if y >= 0 then x += y >>> i, y -= x >>> i (both from the old x and y), z += ATAN[i], else x -= y >>> i, y += x >>> i, z -= ATAN[i]. The magnitude M(l) is the final x (about 1.647 |C| / 256, unsigned 32 bits). The angle is z modulo 2^20, taken as its upper 16 bits.

Three-point fit
  num = M(+1) - M(-1) and den = 2 (2 M(0) - M(-1) - M(+1)). If num = 0, delta = 0. Otherwise, if den <= 0 or |num| >= den, the peak lies at or beyond a neighbour lag, so delta = +256 or -256 by the sign of num and the sticky ``FIT_LIMIT`` status bit is set. Otherwise delta = sign(num) floor(256 |num| / den), in -255 to +255. delta is in 1/256 tap.

Applied phase and delay
  Fragment 0 uses theta = P and D = Dp. A later fragment uses theta = angle of C(0) and D = 256 d0 + delta when M(0) > EST_THRESHOLD, and theta = P and D = Dp otherwise. The comparison is strict, so a window that lies wholly outside the fragment (C(0) = 0, whose CORDIC angle is meaningless) never applies an estimate at the reset threshold of zero. The residual phase angle - P and delta are kept for debug. delta takes 10 bits, since +256 and -256 do not fit in 9. D is held in 17 bits.

Interpolator
  m = D >>> 8 and p = ((D & 255) + 8) >> 4; if p = 16 then m = m + 1 and p = 0. m is held in 9 bits. y[n] = sum over j = -1..2 of h_p[j] x[n+m+j], with x[t] = 0 for t outside 0 to 511, for I and Q separately. h_p is the cubic convolution kernel (Catmull-Rom) at fraction p/16, scaled by 64 and rounded half away from zero:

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
       - 2
       - 0
     * - 2
       - -3
       - 62
       - 6
       - 0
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
       - 0
       - 6
       - 62
       - -3
     * - 15
       - 0
       - 2
       - 63
       - -2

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
  m[n] = sum over enabled antennas of |oI| + |oQ|, with |-32768| = 32768 (19 bits). With the noise window start NS and length 2^L, SUM = sum of m[n] for n in NS to NS + 2^L - 1 (taps beyond 511 count as absent), and the threshold is T16 = (SUM x F) >> L, in 1/16, where F is the unsigned 8.4 factor. Tap n is tested when it lies in the search window (SS to SE, inclusive) and n >= NS + 2^L, so the noise window has ended. The first tested tap with 16 m[n] > T16 is the first path: ``fp_found`` = 1 and ``fp_index`` = n. Its fraction is measured back from tap n: f = 0 when n = 0 or 16 m[n-1] > T16, else f = min(255, floor(256 (16 m[n] - T16) / (16 (m[n] - m[n-1])))). The reported position is ``fp_index`` - ``fp_frac`` / 256 taps, so a fraction of zero always means tap n. If no tested tap crosses, the report has ``fp_found`` = 0, ``fp_index`` = 0 and ``fp_frac`` = 0.

Sequencing
----------

A session is N fragments (1 to 255), numbered 0 to N-1 in order. The configuration registers are copied when a fragment 0's first tap is accepted, and that copy serves the whole session: ingest, lanes, accumulators, detector and output.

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

Each reset asserts at once in ``rfc_reset_sync`` and releases on the second edge of its own clock. Logic behind it acts on the synchronized reset synchronously. While a domain is in reset its ports accept nothing: ``cor_ready``, ``cir_valid``, ``fp_valid`` and ``cfg_ack`` are low. The minimum length of either reset is 16 clk_cfg cycles (64 ns), which covers its synchronizer and the other side's handshake synchronizer.

In ``shift`` mode ``scan_en`` and ``test_mode`` are high, both clocks run at 10 ns, every clock gate is open through its test enable, and ``test_mode`` takes the reset synchronizers out so that the reset pins act directly. In ``func`` both are low.

Clock gating
------------

Every pipeline stage of every lane, the ingest slices of each antenna, the estimator, the output, the detector and the SRAM channel registers sit behind ``rfc_clock_gate``. A stage's enable is the previous stage's valid flop ANDed with the lane's mask bit, and the synchronized reset is ORed into every gate enable. Valid and handshake flops are not gated, so a stage can always clear its valid. One gate drives at most 64 flops. At least 90% of the flops must be gated.

Unit interfaces
---------------

Every unit takes ``clk`` (clk_core), ``rst_n`` (the synchronized core reset, active low, acted on synchronously) and ``test_en`` (``scan_en``, to the clock gates' test enable). Taps are packed as {Q, I}, I in the low half.

``rfc_lane``
  Inputs ``enable`` (the antenna's mask bit), the fragment constants ``coef`` (h[-1] in [7:0], h[0] in [15:8], h[1] in [23:16], h[2] in [31:24]), ``rot_quad`` [1:0] and ``rot_dir`` [15:0] (d_i in bit i), held during the pass. The tap stream ``in_valid``, ``in_first``, ``in_tap`` [31:0] carries x[m-1] to x[m+513] in order, one per cycle without gaps, ``in_first`` with the first. Outputs ``out_valid``, ``out_i`` [17:0], ``out_q`` [17:0]: the rotated taps n = 0 to 511 in order, one per cycle without gaps, a fixed latency after the input tap that completes their window. The lane's gates open only while ``enable`` is high.

``rfc_drift_est``
  Inputs ``start`` (a one-cycle pulse), ``scale_shift`` [3:0] (2 + ceil(log2 k)), the x stream ``x_valid``, ``x_tap`` [31:0] (x[W+d0-1] to x[W+d0+64], 66 taps, one per cycle without gaps, zero outside the fragment), and the running-sum stream ``s_valid``, ``s_i`` [31:0], ``s_q`` [31:0] (ACC0[W] to ACC0[W+63], 64 taps, one per cycle without gaps). The first x tap arrives no earlier than the cycle after ``start``, and s tap j arrives in the same cycle as x tap j+2. Outputs ``done`` (a one-cycle pulse at most 100 cycles after ``start``), then held until the next ``start``: ``angle`` [15:0], ``magnitude`` [31:0] (M(0)), ``delta`` [9:0] (signed) and ``fit_limit``.
