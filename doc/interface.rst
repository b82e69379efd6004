Baradero-SCE interface
======================

Baradero-SCE has four clock domains, a sample interface on each side of the FFT engine, the
demapper port, a register port and scan. All ports are listed below by interface. Input delays,
output delays and the port environment (inputs driven by ``sky130_fd_sc_hd__buf_4``, outputs loaded
with 20 fF) are the specification's, counted from the mean clock arrival at the port registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 42

   * - Port
     - Dir
     - Bits
     - Clock
     - Function and budget
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 90 MHz (75 MHz up to release 1.3.1), south edge
   * - ``clk_adc``
     - in
     - 1
     -
     - ADC clock, 4 x 64/7 MHz, west edge
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 24 MHz, east edge
   * - ``clk_sleep``
     - in
     - 1
     -
     - sleep clock, 32.768 kHz, never stops, east edge
   * - ``rst_core_n``, ``rst_adc_n``, ``rst_reg_n``, ``rst_sleep_n``
     - in
     - 1 each
     - async
     - resets, active low, asynchronous assertion, released through each domain's synchronizer
   * - ``adc_i``, ``adc_q``, ``adc_valid``
     - in
     - 12, 12, 1
     - ``clk_adc``
     - ADC samples, signed; input delay 12.3 ns max, 1.0 ns min
   * - ``fft_smp_i``, ``fft_smp_q``
     - out
     - 12, 12
     - ``clk_core``
     - corrected samples to the FFT, signed, saturated; output delay 5.3 ns
   * - ``fft_smp_valid``, ``fft_smp_start``
     - out
     - 1, 1
     - ``clk_core``
     - sample valid, and the first sample of an FFT window; output delay 5.3 ns
   * - ``fft_car_i``, ``fft_car_q``
     - in
     - 17, 17
     - ``clk_core``
     - carriers from the FFT, signed; input delay 5.3 ns
   * - ``fft_car_valid``, ``fft_car_first``, ``fft_car_last``
     - in
     - 1, 1, 1
     - ``clk_core``
     - carrier valid, carrier k = 0 and carrier k = Kmax of a symbol; input delay 5.3 ns
   * - ``dmp_yh_i``, ``dmp_yh_q``, ``dmp_h2``
     - out
     - 15, 15, 15
     - ``clk_core``
     - y·H* (signed) and abs(H)^2 (unsigned); output delay 6.0 ns
   * - ``dmp_valid``, ``dmp_first``, ``dmp_pilot``, ``dmp_tps``
     - out
     - 1 each
     - ``clk_core``
     - carrier valid, carrier k = 0, pilot carrier, TPS carrier; output delay 6.0 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - ``clk_reg``
     - register access; input delay 23 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``clk_reg``
     - acknowledge and read data; output delay 23 ns
   * - ``tuner_pwr_req``
     - out
     - 1
     - ``clk_sleep``
     - tuner and ADC power request, 1 while awake
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - 1 in scan shift; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - each chain's clock
     - chains 0 to 4 on ``clk_core`` (west to east), 5 on ``clk_adc``, 6 on ``clk_reg``, 7 on
       ``clk_sleep``; 10 ns each way in ``shift``

Sample ports
------------

``adc_valid`` may be asserted on any ``clk_adc`` edge. At the nominal rate it is asserted on one edge
in four. A burst of up to 24 samples on consecutive edges from an empty buffer is absorbed. The write
side takes no sample while the adc domain or the core is in reset, while the tuner is off, and until
the core accepts samples after a wake-up.

The block delivers at most one sample in any four core cycles on the FFT port, ten core cycles after
the sample is read from the elastic buffer. ``fft_smp_start`` marks the first sample of each FFT window
while the block is locked or resuming. The FFT engine transforms the N samples that follow each
window start (N = 2,048 in 2K and 4,096 in 4K) and abandons a window when a new one starts before it
has N samples. After a sleep has cut a window, the block sends no sample until the next window start.

The FFT engine returns the active carriers of every transformed window in order, k = 0 to Kmax
(1,704 in 2K, 3,408 in 4K), with ``fft_car_first`` on k = 0 and ``fft_car_last`` on k = Kmax, and at
most one ``fft_car_valid`` in any four core cycles, at any phase. The first carrier of a window comes
no earlier than 64 core cycles after the last carrier of the window before it, and no later than 8,192
core cycles after the window's N-th sample has reached the FFT port. An engine that takes a
window's N samples at the port rate before it returns the window's carriers leaves more than a
thousand cycles there. The Doppler measurement of a symbol is closed 17 cycles after its last carrier
(``sce_cpilot``), and a next symbol that began within that time would be counted with the wrong
symbol parity. Carrier k is the bin k - Kmax/2 of the
transform, scaled as round(8 / sqrt(N) x sum of x(n) exp(-j 2 pi (k - Kmax/2) n / N)) and saturated to
17 bits, where x is the sample on the FFT port.

The demapper port gives each carrier with its channel in the same order, at most one in any four core
cycles. ``dmp_valid`` is low between carriers and the other demapper outputs hold their values.
``dmp_yh_i``, ``dmp_yh_q`` and ``dmp_h2`` are 0 for a carrier without a valid channel estimate.

Register port
-------------

The register port runs on ``clk_reg`` and is served by ``sce_regs``.

=============== === ==== ========================================================
Port            Dir Bits Function
=============== === ==== ========================================================
``reg_req``     in  1    access request, held until acknowledged
``reg_we``      in  1    1 for a write, 0 for a read
``reg_addr``    in  8    register address
``reg_wdata``   in  32   write data
``reg_ack``     out 1    acknowledge, high for one cycle per access
``reg_rdata``   out 32   read data, valid in the acknowledge cycle
=============== === ==== ========================================================

An access is taken in each ``clk_reg`` cycle in which ``reg_req`` = 1, ``reg_ack`` = 0 and the reg
domain is out of reset. ``reg_ack`` is 1 in the next cycle, for exactly one cycle, and ``reg_rdata``
holds the read data in that cycle. ``reg_rdata`` is 0 in every other cycle and in the acknowledge
cycle of a write. The host removes ``reg_req``, or presents the next access, in the cycle after
``reg_ack``, so an access can be taken every second cycle. A write takes effect in the register file
at the end of the cycle in which it is taken, and a read taken in any later cycle returns the new
value. While the reg domain is in reset no access is taken and ``reg_ack`` stays 0. The release of
``rst_reg_n`` reaches the domain through its reset synchronizer, so the domain's first cycle out of
reset ends at the third ``clk_reg`` edge after ``rst_reg_n`` rises. An access presented in that cycle
is taken in it.

Register map
------------

Fields not listed read 0 and ignore writes. Addresses not listed read 0 and ignore writes.

======= ================ ====== ============ ===========================================================
Address Name             Access Reset        Fields
======= ================ ====== ============ ===========================================================
0x00    ID               RO     0x5CE00100   [31:0] block identifier
0x01    CONTROL          RW     0            [0] run, [1] mode_4k, [3:2] guard (0 = 1/32, 1 = 1/16,
                                             2 = 1/8, 3 = 1/4)
0x02    THRESHOLD        RW     0x4080       [7:0] thr_hi, [15:8] thr_lo, in 1/256 of the energy
0x03    SCO              RW     0            [15:0] sample-clock offset, signed, 2^-24 of a sample per
                                             sample
0x04    CONTEXT_TIMING   RW     0            [12:0] symbol position of the first sample after a warm start, counted like TIMING
0x05    CONTEXT_CFO      RW     0            [23:0] carrier frequency word, signed
0x06    CONTEXT_MISC     RW     0            [7:0] integer offset, signed, [9:8] scattered-pilot phase;
                                             a write with [16] = 1 also loads the context into the core
0x07    SLEEP_LENGTH     RW     0            [23:0] off length in sleep cycles
0x08    WAKE_LEAD        RW     0            [15:0] sleep cycles before the end of the off count at which
                                             ``tuner_pwr_req`` rises
0x09    SLEEP_COMMAND    WO     0            a write of any value issues a sleep command; reads 0
0x10    STATUS           RO     0            [0] locked, [3:1] lock_state, [4] context_valid,
                                             [5] sleeping, [6] overflow, [7] lost_lock, [9:8] Doppler
                                             class, [11:10] scattered-pilot phase, [23:16] integer
                                             offset; a write with [6] = 1 clears overflow and a write
                                             with [7] = 1 clears lost_lock
0x11    TIMING           RO     0            [12:0] timing_pos, position of the next sample in the symbol
0x12    CFO              RO     0            [23:0] carrier frequency word
0x13    SYMBOLS          RO     0            [15:0] FFT windows started
0x14    CALIBRATION      RO     0            [23:0] samples per sleep cycle, unsigned Q9.15
0x17    CORE_RATE        RW     525          [9:0] core cycles per 64 nominal samples, 7 x the core
                                             clock in MHz (525 at 75 MHz, 630 at 90 MHz); 480 to 840
======= ================ ====== ============ ===========================================================

A read of a RW register returns the register file's value, which is the last value written by the host
(or the reset value), not the core's copy. Bit 16 of CONTEXT_MISC is not stored and reads 0.

STATUS[6] is set when a snapshot reports an elastic-buffer overflow and stays set until the host writes
STATUS with bit 6 = 1. A snapshot that reports an overflow in the same cycle as that write leaves the
bit set. STATUS[7] follows the same rules for a loss of lock, as described in *Lost-lock flag* below.
The two bits are independent, and a write clears only the bits that it has set to 1.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

The core does not read the register file. CONTROL, THRESHOLD, SCO, the three context registers,
SLEEP_LENGTH, WAKE_LEAD and CORE_RATE each have a copy in the core domain, which drives the units
(``cfg_run``, ``cfg_mode_4k``, ``cfg_guard``, ``cfg_thr_hi``, ``cfg_thr_lo``, ``cfg_sco``, ``ctx_*``,
``sleep_len``, ``wake_lead``, ``cfg_core_rate``). A write is acknowledged at once and marks its copy pending. The context
load of CONTEXT_MISC[16] and the sleep command are pending events of their own.

One pending item at a time is carried into the core. The reg side places it in a held transfer word and
flips a request toggle; the core side sees the synchronized toggle, loads the copy or issues the event,
and flips an acknowledge toggle back. While the core clock runs a copy is loaded about two ``clk_reg``
cycles after its write is acknowledged, and transfers follow each other every three ``clk_reg``
cycles. While the core clock is stopped the items stay pending, and a later write to a pending register
only changes the value that will be carried. The pending items are served in this order.

1. Stop. When THRESHOLD, SCO or the mode and guard of CONTROL are pending and the core may be
   running, ``cfg_run`` is first set to 0 with nothing else changed.
2. THRESHOLD, then SCO, then the mode and guard of CONTROL (with ``cfg_run`` = 0).
3. CONTEXT_TIMING, CONTEXT_CFO, CONTEXT_MISC, SLEEP_LENGTH, WAKE_LEAD, CORE_RATE.
4. CONTROL as written, which sets ``cfg_run``.
5. The context load (a ``ctx_load`` pulse), then the sleep command (a flip of ``sleep_cmd_toggle``).

A stop ahead of THRESHOLD, SCO, mode or guard leaves ``cfg_run`` at 0 until CONTROL is written with
run = 1.

The core units therefore never see a change of mode, guard, thresholds or ``sco`` while ``cfg_run`` = 1,
whatever the order of the host's writes. The context words are loaded before the context load that
uses them, and SLEEP_LENGTH and WAKE_LEAD before a sleep command written after them. A write that
follows a SLEEP_COMMAND write may already apply to that sleep. The mode and guard are compared with
the values last carried, so a CONTROL write that changes only the run bit is carried as one transfer.

The core side takes no transfer while it derives the remainder weight, the phase coefficient and the
gap limit from CORE_RATE, for 24 core cycles after it takes the CORE_RATE transfer (*Baradero-SCE
specification*, Core clock rate), so the next transfer finds the derived values in place. The
CORE_RATE transfer itself is acknowledged when it is taken, like every other, so an acknowledge
always stands for a transfer that the core side has taken. The host
writes CORE_RATE while the block is awake with CONTROL run = 0, before the first CONTROL write with
run = 1. Earlier releases read 0 at 0x17, so software can tell release 1.4 from them by this read.

After every core reset the copies hold their reset values and ``cfg_loaded`` is 0. The core side then
requests a reload, and the reg side marks every copy pending and serves them in the order above, so
CONTROL comes last. CORE_RATE is marked only when it differs from its reset value 525. The core side keeps a flag for each copy that has arrived since the reset. The
flag of CONTROL is set only by a CONTROL transfer that arrives after all the others, and
``cfg_loaded`` rises with it, in the same cycle as ``cfg_run`` takes the reloaded run bit. It stays 1
until the next core reset. A transfer still in flight at the reset may arrive first and load its copy,
but cannot raise ``cfg_loaded``. If copies were lost in the reset, the reg side starts a new reload
when the first one ends. The datapath and the sequencer wait for ``cfg_loaded``. Events that reach the
core while ``cfg_loaded`` = 0 are discarded.

Status snapshots
~~~~~~~~~~~~~~~~

STATUS, TIMING, CFO, SYMBOLS and CALIBRATION hold a snapshot of core-domain values. The core side
captures the values into a held word and flips a toggle; the reg side loads its status registers when
it sees the synchronized toggle and returns an acknowledge toggle, after which the core takes the next
snapshot. While the core clock runs a snapshot is at most eight ``clk_reg`` cycles old. While it is
stopped the registers keep the last snapshot, which was taken after ``sleeping`` rose. The first
snapshot that shows ``sleeping`` = 0 after a wake-up already shows the lock detector's state after
the resume (*Sleep and resume*, Resume arithmetic). The overflow
bit of a snapshot reports any ``overflow`` pulse since the previous snapshot, and its lost-lock bit
any loss of lock found since the previous snapshot (Lost-lock flag). A pulse or a loss in the cycle
in which a snapshot is taken goes into that snapshot.

The core side takes the next snapshot two or three core cycles after the reg side has loaded one,
and with the specified clocks that is less than one ``clk_reg`` cycle. While the core clock runs a
snapshot therefore arrives in every third ``clk_reg`` cycle. After a reset of the reg domain alone,
with the core clock running, the word that the core side held during the reset arrives in the third
cycle out of reset and the next snapshot in the sixth.

Lost-lock flag
~~~~~~~~~~~~~~

STATUS[7] (``lost_lock``) lets a host that polls STATUS see a loss of lock that has recovered before
its next read. A loss of lock is the one transition of *Timing recovery* (Transitions) from locked
to search by the miss rule, a peak in the locked state that is the third miss in a row. The core
side of the register block finds it one core cycle after the detector decides it: ``locked`` was 1
in the previous cycle, is 0 now, ``lock_state`` bit 0 is 1 (out of locked only search has it) and
``context_drop``, the only other way from locked to search, was 0 in the previous cycle. The
snapshot that carries the loss reaches the reg side at most eight ``clk_reg`` cycles later, and
STATUS[7] is set when it arrives. The bit then stays set until the host writes STATUS with
bit 7 = 1. A read does not clear it, and a write with bit 7 = 0 leaves it unchanged. When a snapshot that
reports a loss arrives in the cycle in which a write with bit 7 = 1 is taken, the bit stays set, so
a clearing write never hides a loss whose snapshot has not yet been loaded. The bit records that at
least one loss has happened since it was last cleared. It does not count them.

The loss is found in the first cycle in which ``lock_state`` shows search, so the snapshot that
first shows search after the loss also reports it, and STATUS[7] rises with that snapshot. Only this
transition sets the bit. The table gives every change of the lock state and its effect.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Event
     - Lock state
     - STATUS[7]
   * - Third missed peak in the locked state
     - locked to search
     - set by the snapshot that reports the loss
   * - First or second missed peak in the locked state
     - stays locked
     - unchanged
   * - CONTROL written with run = 0, or a stop ahead of a change of mode, guard, THRESHOLD or SCO
       (*Configuration copies*)
     - any to idle
     - unchanged, because the stop is not a loss
   * - ``context_drop`` (adc reset, ADC gap, a time-out of the sleep entry, an invalid off count or
       too large a quotient, *Sleep and resume*, Context)
     - any but idle to search
     - unchanged
   * - Context load (CONTEXT_MISC written with bit 16 = 1)
     - any to resume
     - unchanged
   * - Wake-up with a valid context (``resume_valid``)
     - locked or resume to resume
     - unchanged
   * - Resume peak missed, or a peak in verify below the upper threshold
     - resume or verify to search
     - unchanged, because the detector was not locked
   * - Sleep
     - kept while the core clock is stopped
     - unchanged
   * - ``rst_core_n``
     - idle
     - unchanged
   * - ``rst_reg_n``
     - unchanged
     - 0

A peak that arrives in the cycle of ``run = 0``, ``context_drop``, ``ctx_load`` or ``resume_valid`` is
not judged, so it can never make a loss. A burst whose resume peak is missed falls back to full
search without setting STATUS[7]. The host sees that burst only through ``lock_state`` and
``context_valid`` while it lasts.

No loss can happen while the core clock is stopped in a sleep, because the lock detector receives no
sample and judges no peak. The core side keeps a loss decided before the clock stops, and the last
snapshot before the stop or the first one after the wake-up reports it. A host that finds STATUS[7]
set after a sleep therefore knows that the loss happened in a burst and not during the off time. A
wake-up enters resume, which is not a loss, and the miss count starts from 0 when the burst locks.

A core reset drops a loss that the core side has not yet handed to the reg side, both the one it
collects between snapshots and the one in a held word that the reg side has not loaded. STATUS[7]
itself is kept. A reset of the reg domain alone clears STATUS[7]. The core side keeps collecting
during that reset, and a loss decided while it lasts is reported by a snapshot after the release.
The first snapshot after the release carries the word that the core side held during the reset, and
that word can be the last one loaded before it, so a loss reported just before the reset can set the
bit again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - Two writes to one configuration register before its copy is carried
     - The later value is carried; the core copy never holds the earlier one.
   * - Writes to several configuration registers, in any order
     - Carried in the order of *Configuration copies*, so the core never sees a change of mode,
       guard, thresholds or ``sco`` while ``cfg_run`` = 1.
   * - A configuration write while the core clock is stopped
     - Acknowledged at once and carried when the core clock runs.
   * - A context load and a sleep command pending together
     - The context load is carried first.
   * - SLEEP_LENGTH or WAKE_LEAD written after SLEEP_COMMAND
     - The order is free: the new value may or may not apply to that sleep.
   * - A sleep command while a sleep is in progress
     - It waits until the core is awake again, and a new sleep entry then starts.
   * - A status read in the cycle in which a snapshot arrives
     - The read returns the values before the snapshot.
   * - A STATUS write with bit 6 = 1 in the cycle in which a snapshot reports an overflow
     - STATUS[6] stays set.
   * - A STATUS write with bit 7 = 1 in the cycle in which a snapshot reports a loss of lock
     - STATUS[7] stays set.
   * - ``reg_req`` held in the cycle of ``reg_ack``
     - No access is taken in that cycle; the next one is taken in the following cycle.
   * - ``adc_valid`` while the write side discards (reset, tuner off, before a burst is accepted)
     - The sample is dropped and never reaches the FFT port.
   * - ``fft_car_valid`` twice within four core cycles
     - Not allowed by the FFT engine's rules; the outcome is not specified.
   * - ``fft_car_first`` within 64 core cycles of the previous ``fft_car_last``
     - Not allowed by the FFT engine's rules; the Doppler class of either symbol is not specified.

Reset of one domain alone
-------------------------

Each domain's reset resets that domain's logic only. The table gives what each reset alone does and
what the host sees after its release.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Effect
     - After the release
   * - ``rst_reg_n``
     - The register file, the pending items, the status registers and the overflow and lost-lock
       bits go to their reset values, so writes and events not yet carried into the core are lost.
       The bit that records whether the FFT engine may hold windows of the block clears, and sets
       again within four ``clk_reg`` cycles of the release while the core has a window open,
       outstanding or held. The core copies, the datapath and any sleep in progress are unchanged. The port takes no
       access.
     - Reads of RW registers return reset values until the host writes them again. The status
       registers read 0 until the next snapshot arrives, within eight ``clk_reg`` cycles while the core
       clock runs, or after it next starts. The reg side starts no transfer until its synchronizer
       holds the core side's acknowledge, from the third cycle out of reset. When the reset has left
       the request toggle and that acknowledge apart, the core side first takes the held word of the
       reset, which carries nothing, so a write taken in the first cycle out of reset is carried like
       any other, when the core clock runs if it is stopped. The reg side no longer knows whether the
       core runs, so the first write to THRESHOLD, SCO or CONTROL is carried with a stop ahead of it
       and the datapath stays stopped until CONTROL is written with run = 1. The host should write the
       whole configuration again, CONTROL last.
   * - ``rst_core_n``
     - The datapath, the core parts of ``sce_regs`` and ``sce_sequencer``, and the gate control reset.
       The elastic buffer empties. The root gate is enabled while ``rst_core_n`` is low, even during a
       sleep. A sleep in progress goes on counting in the sleep domain.
       No carrier is numbered before the next ``fft_car_first``, so the rest of a symbol cut by the
       reset gives no demapper output and writes no channel state.
     - The core side requests a reload of every copy, and ``cfg_loaded`` rises when it is done.
       ``accept`` stays 0 until then. ``state_invalidate`` is issued once when ``cfg_loaded`` rises, and
       the context is not valid. The FFT engine returns whole the windows that it held at the reset,
       and it completes an open one with the samples sent once ``cfg_loaded`` is 1. Such a symbol is
       taken and reaches the demapper port like any other, and the sequencer counts it in
       ``symbols_unmarked`` when its first carrier comes, so the next drain waits for it and the next
       window move counts it. Whether the FFT engine may hold windows of the block is kept in the reg
       domain, which the core reset does not reach: the bit sets while a window is open, outstanding
       or held by ``smp_hold`` and clears only with ``rst_reg_n``. When it is set, a drain that runs
       before such a window has come back still waits for it, since it waits until 8,192 core cycles
       have passed since the release and since the last sample that could complete an open one, and
       a drain that ends before the next window start, and before 4,096 samples have been sent after
       the release, cuts the window that may be open and raises ``smp_hold``, so no sample reaches the
       FFT port after the wake until the next window start. A reset during an off count cuts it in the
       same way. When the bit is clear, as after a reset of every domain at power-up, the core takes
       the FFT engine to hold nothing of the block. A context load or sleep command in flight is
       discarded. During a sleep
       the clock stops again after the release and the core becomes awake at the end of the count,
       without an advance. Until the first snapshot after the release the status registers hold
       either the last snapshot or the core's reset values, because the snapshot handshake restarts
       with the reset. The reset values include CALIBRATION = 9,142,857 and STATUS[5] = 1. The core
       part reports sleeping from the reset until it is awake, at the sixth ``clk_core`` edge after
       ``rst_core_n`` rises or at the end of an off count in progress, so every snapshot until then
       shows STATUS[5] = 1. After a reset during an off count STATUS[5] therefore reads 1 until the
       count ends. A loss of lock not yet loaded by the reg side is dropped, and STATUS[7] keeps its
       value.
   * - ``rst_sleep_n``
     - The sleep part of the sequencer resets with ``tuner_pwr_req``, ``adc_enable`` and
       ``core_clk_request`` at 1. An off count in progress is lost, and a sleeping core clock starts.
     - A core that was asleep becomes awake and drops its context at burst start. A sleep command
       waits while the sleep domain is in reset and proceeds after the release. A calibration window
       spanning the reset is discarded.
   * - ``rst_adc_n``
     - The adc side of the elastic buffer resets and the buffer empties. ``adc_reset_seen`` drops the
       context and the lock detector searches. Samples stop, so ``adc_gap`` follows after 136 core
       cycles.
     - Samples flow again once the write side sees ``accept``, and the burst acquires from scratch.
       A sleep command in the meantime skips the boundary wait, as stated in *Sleep and resume*.
