Pika-RFC interface
==================

The block takes CIR fragments from the correlator on its west edge, streams the combined CIR and the first-path report east to the ranging processor, and is programmed through a request/acknowledge register port on its north edge. All west and east signals are synchronous to ``clk_core``, and the register port is synchronous to ``clk_cfg``. The arithmetic behind the data is in the block plan (``plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - description
   * - ``clk_core``
     - in
     - 1
     - south
     - core clock, 943 ps
   * - ``rst_core_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous assertion
   * - ``clk_cfg``
     - in
     - 1
     - north
     - register port clock, 4 ns
   * - ``rst_cfg_n``
     - in
     - 1
     - north
     - register port reset, active low, asynchronous assertion
   * - ``cor_valid``, ``cor_ready``
     - in, out
     - 1, 1
     - west
     - tap handshake
   * - ``cor_data``
     - in
     - 128
     - west
     - one tap index for four antennas; antenna a at [32a+31:32a], I in the low half
   * - ``cor_first``
     - in
     - 1
     - west
     - first tap of a fragment; the header is valid with it
   * - ``cor_frag``, ``cor_phase``, ``cor_drift``
     - in
     - 8, 16, 16
     - west
     - fragment number k, predicted phase P, predicted drift Dp
   * - ``cir_valid``, ``cir_ready``
     - out, in
     - 1, 1
     - east
     - combined CIR handshake
   * - ``cir_data``
     - out
     - 128
     - east
     - one combined tap for four antennas, same layout as ``cor_data``
   * - ``cir_last``
     - out
     - 1
     - east
     - high with tap 511
   * - ``fp_valid``, ``fp_ready``
     - out, in
     - 1, 1
     - east
     - first-path report handshake
   * - ``fp_found``, ``fp_index``, ``fp_frac``
     - out
     - 1, 9, 8
     - east
     - first path found, tap index, fraction back from the index in 1/256 tap
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - 1, 1
     - north
     - four-phase register handshake
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 6, 32
     - north
     - held while ``cfg_req`` is high
   * - ``cfg_rdata``
     - out
     - 32
     - north
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan shift enable and test mode, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - scan chains

Correlator bus
--------------

A tap transfers in each ``clk_core`` cycle in which ``cor_valid`` and ``cor_ready`` are both high. A fragment is 512 transfers, tap 0 first, and ``cor_first`` and the header are high and valid with tap 0 only. The correlator must hold ``cor_data``, ``cor_first`` and the header while ``cor_valid`` is high and ``cor_ready`` low. It may lower ``cor_valid`` without a transfer.

``cor_ready`` comes straight from a flop, and every west input goes straight into a flop, because the west budgets leave no time for logic at the edge. The block takes beats into a two-entry input buffer and decides on them there. A first tap that must wait stays in the buffer, so ``cor_ready`` falls once the buffer is full, which is one or two transfers after that first tap. A first tap waits in these cases:

- it is tap 0 of a fragment k >= 1 of the running session and the combining pass of fragment k-1 has not started yet (pacing);
- it is tap 0 of a fragment 0 and the block is not idle (an earlier pass still writing back, the previous CIR still streaming, or the previous report not yet accepted).

Once a waiting first tap has left the buffer, ``cor_ready`` rises and stays high for the rest of the fragment while the correlator keeps ``cor_valid`` high. ``cor_ready`` is low while the core reset is asserted and until one ``clk_core`` edge after the logic has left it (Resets). The block takes a beat only in a cycle in which it transfers.

A beat with ``cor_first`` high always starts a new fragment. If the previous fragment had fewer than 512 taps, it is discarded and its session becomes invalid, and ``FRAME`` is set when that next first tap is accepted. That first tap then also sets ``ORDER`` unless it is a fragment 0, since no other number is expected in an invalid session. Beats with ``cor_first`` low that follow a reset or a complete fragment are accepted and discarded, and also set ``FRAME``. They leave the session as it was. A fragment whose number is not the one expected (k = 0, or the number after the last one accepted, below N) is accepted, discarded and sets ``ORDER``, and its session becomes invalid until the next fragment 0. A fragment with k >= 1 that arrives when no session is open, after a reset or after a complete session, therefore sets ``ORDER``. A session whose last fragment has been taken in whole still streams its CIR and gives its report. A fragment 0 always starts a new session, abandoning one that is incomplete. An invalid or abandoned session streams no CIR and gives no report.

East interfaces
---------------

The CIR of a valid session streams after its final pass: 512 beats, tap 0 first, with ``cir_last`` on tap 511. ``cir_data``, ``cir_last`` and ``cir_valid`` hold while ``cir_ready`` is low. Backpressure may be held for any time, and the block then accepts no new fragment 0 until the stream has ended.

The report of a valid session is one transfer, in the cycle where ``fp_valid`` and ``fp_ready`` are high. ``fp_found``, ``fp_index`` and ``fp_frac`` hold while ``fp_valid`` is high. The report is raised as soon as the detector has decided, so a first path at tap 502 or later can be reported after the first CIR beat. The first-path position is ``fp_index`` - ``fp_frac`` / 256 taps. ``fp_valid`` rises at most 850 clk_core cycles after the cycle in which the final fragment's last tap transferred on the bus, whatever ``fp_ready`` does.

The two east channels are independent, and either may be accepted first.

Two-lane build
--------------

The two-lane build (``rfc_lanes2``) has the same ports, pin sides, register map and data formats. A session gives it exactly the CIR and report that it gives the four-lane block. These differ:

.. list-table::
   :header-rows: 1

   * - item
     - four-lane block
     - two-lane build
   * - ``ID``
     - 0x52460104
     - 0x52460102
   * - tap 0 of a fragment k >= 1 waits until
     - the pass of fragment k-1 has started
     - the last pass of fragment k-1 has started, the upper pass when the session uses antenna 2 or 3
   * - sustained fragment period, four antennas
     - about 642 cycles
     - about 1,178 cycles
   * - ``fp_valid`` after the final fragment's last tap
     - at most 850 cycles
     - at most 1,400 cycles

A session that masks antennas 2 and 3 runs one pass per fragment and has the four-lane timing. ``cor_ready`` therefore stays low for longer between fragments when antenna 2 or 3 is used, and the correlator must hold a waiting first tap for up to about 670 cycles when fragments come back to back.

Register port
-------------

An access is a four-phase handshake on ``clk_cfg``. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` held. The block completes the access in the core domain and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high. The host then lowers ``cfg_req``, and the block lowers ``cfg_ack``. The host must not raise ``cfg_req`` again before ``cfg_ack`` is low.

The port captures address, write flag and data into registers that have no reset, when it sees a new request while its synchronized acknowledge is low. These registers therefore stay stable through a ``clk_cfg`` reset until the core has finished with them, so an access is either done whole or not at all.

Registers
---------

Addresses are word addresses on ``cfg_addr``. Unused addresses read as zero and ignore writes. Unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - bits
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - [7:0] LANES, [15:8] version, [31:16] 0x5246
     - RO
     - 0x52460104
     - lane count and version
   * - 0x01
     - ``LANE_MASK``
     - [3:0]
     - RW
     - 0xF
     - antennas combined; bit 0 always reads one
   * - 0x02
     - ``FRAG_COUNT``
     - [7:0]
     - RW
     - 1
     - fragments per session N; a write of 0 is ignored
   * - 0x03
     - ``EST_WINDOW``
     - [8:0]
     - RW
     - 0
     - estimator window start W; a write above 447 stores 447
   * - 0x04
     - ``EST_THRESHOLD``
     - [31:0]
     - RW
     - 0
     - the estimate is applied when M(0) is above this value
   * - 0x05
     - ``OUT_SHIFT``
     - [4:0]
     - RW
     - 0
     - output shift S; a write above 16 stores 16
   * - 0x06
     - ``NOISE_WINDOW``
     - [8:0] start NS, [19:16] L
     - RW
     - 0x00050000
     - noise window of 2^L taps; a write of L above 8 stores 8
   * - 0x07
     - ``SEARCH_WINDOW``
     - [8:0] start SS, [24:16] end SE
     - RW
     - 0x01FF0000
     - search window, inclusive
   * - 0x08
     - ``FP_FACTOR``
     - [11:0]
     - RW
     - 0x040
     - threshold factor F, unsigned 8.4
   * - 0x09
     - ``STATUS``
     - [0] busy, [8] FIT_LIMIT, [9] ORDER, [10] FRAME
     - RO, W1C
     - 0
     - busy, and the sticky error bits
   * - 0x0A
     - ``LAST_RESIDUAL``
     - [15:0] residual phase, [25:16] delta
     - RO
     - 0
     - last estimator run: angle of C(0) - P, and delta
   * - 0x0B
     - ``LAST_MAGNITUDE``
     - [31:0]
     - RO
     - 0
     - last estimator run: M(0)
   * - 0x0C
     - ``LAST_FP``
     - [8:0] index, [23:16] fraction, [31] found
     - RO
     - 0
     - last report, taken when it is accepted

Clamps and the ignored write of 0 read the register's field bits only, and bits outside the field are dropped. ``EST_WINDOW`` written as 0x200 therefore stores 0, and ``FRAG_COUNT`` written as 0x100 is ignored.

``STATUS`` busy is high while a session is open or the block is not idle. A session is open from the acceptance of its fragment 0's first tap until its last fragment has been taken in whole, or until it is abandoned or made invalid. The block is idle when every pass has written back, the last CIR has streamed out and the last report has been accepted.

``LAST_RESIDUAL`` and ``LAST_MAGNITUDE`` are written at the end of every estimator run, and ``FIT_LIMIT`` is set by every run that hits the fit limit. This includes runs whose M(0) is not above ``EST_THRESHOLD``, so that the header's P and Dp are applied, and runs in a session that is later abandoned or made invalid. A fragment taken in whole runs its estimate even when a later fragment makes its session invalid or abandons it before the run starts.

Collisions and ordering
-----------------------

- A write to a configuration register during a session changes the register at once, and takes effect at the next fragment 0. A read returns the register, not the session's copy. The session's copy is taken when a fragment 0's first tap leaves the input buffer, so a write that reaches the core while that tap waits in the buffer applies to the new session.
- A status read while a sticky bit is being set returns the value before or after the set, either one. A write of one to a sticky bit in the same cycle as a new set leaves the bit set.
- Fragment numbers out of order, repeated or missing make the session invalid, as above. A session that never receives its last fragment stays open until the next fragment 0 or a core reset.
- N = 1 combines fragment 0 alone, with no estimate. N = 255 runs to the end with the running-sum scaling at 2 + ceil(log2 k).
- Estimator taps outside 0 to 511 read as zero, so a window near either end of the fragment is legal. Interpolator taps outside 0 to 511 read as zero too.
- A noise window that runs past tap 511 sums only the taps that exist and still divides by 2^L. A search tap is only tested once the noise window has ended, so a search window that starts inside the noise window starts in effect at its end. A search window with SE below SS tests no tap. A noise window that runs past tap 511 leaves no tap to test, and tap 0 is never tested, so neither that sum nor the fraction rule for n = 0 can be seen at the ports.
- Backpressure on either east channel holds that channel only. A new fragment 0 waits until both have finished.

Resets
------

- A core reset (``rst_core_n`` low) clears every core register to its reset value, abandons any session, and drops ``cor_ready``, ``cir_valid`` and ``fp_valid`` at once. One synchronizer releases it: the logic leaves reset at the second ``clk_core`` edge after ``rst_core_n`` rises, and the three ports open at the third, so no port opens while the logic behind it is held. The SRAM contents are kept but are no longer valid. A register access that the host side still holds is taken again by the core once it leaves reset, because the request level stays up and the payload is held.
- A register write whose handshake overlaps a core reset ends as its ``cfg_ack`` shows. If ``cfg_ack`` rises before ``rst_core_n`` rises again, the register holds its reset value after the reset. If it rises later, the register holds the written value. An acknowledge during the reset comes only from a write that the core carried out before the reset began, which the reset then clears. A write that the core had not yet carried out is taken again after the reset and acknowledged then. Which case a write meets depends on the phase of the two clocks.
- A read acknowledged during the core reset returns the value from before it, and a read taken again after the reset returns the value after it.
- A ``clk_cfg`` reset (``rst_cfg_n`` low) drops ``cfg_ack`` at once and withdraws the request level. If the core had already seen the request, it completes the access with the held payload and then lowers its acknowledge. The core function is not disturbed. A request that the host still holds when the reset ends is issued again, so an access that the core had already completed is done twice.
- Either reset must be held for at least 16 ``clk_cfg`` cycles (64 ns). The first access after a reset may be offered in the first cycle after the reset pin rises, and waits until the synchronizers have released.
