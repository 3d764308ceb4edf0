FFT engine test block
=====================

The FFT engine (``fft_top``) is a streaming radix-2² single-path delay feedback (SDF) FFT. It takes one complex sample per step in natural order and delivers one per step in natural order, with a bit-reversal reorder at the end of the pipeline. It serves as the test block of the ECO tool, so it is built to be large, SRAM-heavy and close to its timing limit, not to be a product.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - parameter
     - full
     - reduced (CI, ``FFT_REDUCED``)
   * - points ``2^LOG2N``
     - 1024
     - 16
   * - sample width ``WIDTH`` (real and imaginary each)
     - 16
     - 8
   * - twiddle width ``TWIDTH`` (Q1.7)
     - 8
     - 8
   * - complex multipliers
     - 4
     - 1
   * - delay lines in SRAM (``DL_SRAM_MIN``)
     - spans 512 to 32 (5 two-port SRAMs)
     - none
   * - twiddle tables in SRAM (``TW_SRAM_MIN``)
     - 1024, 256, 64, 16 entries (4 single-port SRAMs)
     - 16 entries (1 single-port SRAM)
   * - reorder buffer
     - one two-port 1024x32 SRAM
     - registers

The twiddle width was chosen at 8 bits so that the full block lands in the cell range that the ECO tool is judged on (28,000 to 35,000 cells); 16-bit twiddles gave about 47,000 logic cells.

Datapath
--------

Stage ``k`` (``k`` = 0 to ``LOG2N``-1) is a butterfly with a delay line of ``L = N >> (k+1)`` steps. For the first ``L`` samples of each block of ``2L`` it stores the input and outputs the line. For the second ``L`` it outputs the sum ``line + x`` and stores the difference ``line - x``, both scaled or saturated as the stage's bit of the scaling schedule selects (see Scaling). Odd stages first multiply the input by ``-j`` in the last quarter of each block of ``4L`` (the negation saturates). After each odd stage but the last, a twiddle multiplier takes the factor for its position from its table and forms the product with three real multiplications, then drops the fraction bits (an arithmetic shift right by ``TWIDTH``-1, so toward minus infinity) and saturates. Entry ``i`` of the table after stage ``2p+1`` (``M = N >> 2p`` entries) multiplies the sample at position ``i mod M`` of the frame as it leaves that stage. For the DFT it holds ``W_M^((i mod M/4)·e)``, with ``W_M = exp(-2πj/M)`` and ``e`` = 0, 2, 1 and 3 in the table's four quarters, in Q1.7 rounded to nearest, with +1 limited to 127. The output is the DFT divided by ``2^s``, where ``s`` is the number of stages that scale. At reset every stage scales, so the output is the DFT divided by ``N``.

An SRAM delay line is read two steps ahead of its use, because its read data is registered at once and then once more. A twiddle table is read two steps ahead and registered once. The reorder memory is read and rewritten in place, alternating between natural and bit-reversed addresses from frame to frame; the write trails the read of the same address by one step.

Scaling
-------

The scaling schedule is the ``SCALE`` register. Bit ``k`` set makes stage ``k`` halve its sum and difference with rounding. Bit ``k`` clear leaves them at full size and saturates them. The rules apply to the real and imaginary parts separately, with ``a`` the line value and ``b`` the input (after the ``-j`` rotation in odd stages):

.. list-table::
   :header-rows: 1

   * - stage
     - output (sum)
     - stored (difference)
   * - scales (bit set)
     - ``sat((a + b + 1) >>> 1)``
     - ``sat((a - b + 1) >>> 1)``
   * - does not scale (bit clear)
     - ``sat(a + b)``
     - ``sat(a - b)``

``sat`` limits a value to ``WIDTH`` bits, ``-2^(WIDTH-1)`` to ``2^(WIDTH-1)-1``. Adding one half LSB before the shift rounds halves upwards, so 1.5 becomes 2 and -1.5 becomes -1. The sum of a scaling stage always fits at ``WIDTH+1`` bits and never saturates. The difference can reach ``2^WIDTH`` before the shift, when the line holds the most positive value and the input is the most negative one, so it must be formed at ``WIDTH+2`` bits. That case is the only saturation of a scaling stage (127 - (-128) at ``WIDTH`` = 8 gives 128, limited to 127).

With every stage scaling, the range does not grow from stage to stage. A stage that does not scale doubles the range of what it passes on, so the host leaves a stage unscaled only when the signal has the headroom for it. The twiddle multipliers and the ``-j`` rotation are the same under every schedule.

Changing the schedule
~~~~~~~~~~~~~~~~~~~~~

A write to ``SCALE`` starts a schedule transfer. It works like the twiddle transfer, but has its own request and acknowledge toggles and is taken while the stream runs as well as while ``run`` is 0. The register holds the value while the request crosses to the datapath, where it is copied. ``scale_busy`` (``STATUS`` bit 3) is set from the write until the acknowledge has crossed back, and a write to ``SCALE`` while it is set is ignored and sets ``overrun``, so the held value is stable for as long as the datapath may copy it. Twiddle and schedule transfers do not wait for each other.

Every frame is computed with one schedule, the copy that the datapath holds in the cycle that accepts the frame's first sample. The schedule then travels with the frame. Each stage takes it over from the stage before when the frame's first sample reaches the stage's input, and keeps it until the next frame's first sample arrives. A frame therefore never mixes two schedules, and frames already in the pipeline when a new schedule is copied finish with the one they started with.

As seen from the host:

* a frame whose first sample was accepted before the ``SCALE`` write uses the old schedule;
* a frame whose first sample is accepted after a ``STATUS`` read has returned ``scale_busy`` at 0 uses the new one;
* a frame in between uses one or the other, and once a frame has used the new schedule every later frame does.

To switch at a chosen frame, the host holds the input stream at a frame boundary (or clears ``run``), writes ``SCALE``, waits for ``scale_busy`` to clear and lets the stream continue.

Reading ``SCALE`` returns the last value written that was not ignored, or the reset value, with bits 31 to ``LOG2N`` at 0. It reads the host register, not the datapath's copy. The two are equal whenever ``scale_busy`` is 0, across either reset as well (see Resets).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``clk``
     - in
     - 
     - datapath clock
   * - ``hclk``
     - in
     - 
     - host clock, asynchronous to ``clk``; drives the datapath in test mode
   * - ``rst_n``
     - in
     - async
     - datapath reset, active low
   * - ``hrst_n``
     - in
     - async
     - host and status reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 selects ``hclk`` onto the datapath clock tree
   * - ``in_valid``, ``in_ready``, ``in_re``, ``in_im``
     - in/out
     - ``clk``
     - input stream, one sample per accepted handshake
   * - ``out_valid``, ``out_ready``, ``out_re``, ``out_im``
     - out/in
     - ``clk``
     - output stream
   * - ``h_sel``, ``h_write``, ``h_addr[3:0]``, ``h_wdata[31:0]``
     - in
     - ``hclk``
     - host access, one per cycle with ``h_sel`` high
   * - ``h_rdata[31:0]``
     - out
     - ``hclk``
     - read data, registered, valid the cycle after a read access
   * - ``h_ready``
     - out
     - ``hclk``
     - low while the host domain is in reset

``in_ready`` comes from a register and never from ``out_ready`` in the same cycle, because the output side has a two-entry queue. Once ``out_valid`` is high it stays high, with ``out_re`` and ``out_im`` stable, until the sample is taken or the stream is stopped or reset.

A host write takes effect at its own edge, so a read in the next cycle returns the new value.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0
     - CTRL
     - rw
     - bit 0 ``run``; a write also clears ``overrun``
   * - 1
     - STATUS
     - ro
     - bit 0 ``busy`` (a twiddle transfer is pending), bit 1 ``run``, bit 2 ``overrun``, bit 3 ``scale_busy`` (a schedule transfer is pending), bits 15:8 frames whose last sample has been taken since the host reset (mod 256), cleared by ``hrst_n`` and not by ``rst_n`` or a run restart
   * - 2
     - TW_ADDR
     - rw
     - bits ``LOG2N``-1:0 index, bits 17:16 table (stage pair); a table takes the index modulo its size
   * - 3
     - TW_DATA
     - wo
     - twiddle word, ``re`` in bits 15:8 and ``im`` in bits 7:0 (``TWIDTH`` bits each, Q1.7), bits 31:16 ignored; starts a transfer and increments the index; ignored with ``overrun`` set while ``busy``
   * - 4
     - SCALE
     - rw
     - bits ``LOG2N``-1:0 schedule, bit ``k`` set: stage ``k`` scales; reset value all ones (0x00f reduced, 0x3ff full); starts a schedule transfer; ignored with ``overrun`` set while ``scale_busy``

Bits not listed read 0. ``TW_DATA`` and addresses 5 to 15 (4 too in the first drop) read 0 and ignore writes. Reads have no side effect. Every register resets to 0 except ``SCALE``.

A twiddle transfer is performed in the datapath domain only while ``run`` is 0, since the tables are single-port SRAMs that are read at every step while running. The host loads the tables with ``run`` at 0, polls ``busy`` after each word, and then sets ``run``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - domain
   * - ``clk``
     - port
     - datapath, SRAMs, stream ports (functional mode)
   * - ``hclk``
     - port, asynchronous to ``clk``
     - host port, twiddle and schedule transfer requests, status read
   * - ``hclk_div2``
     - divide by 2 of ``hclk``, defined on ``u_div_buf/X`` after the divider register
     - status sampling of the frame count

In test mode (``test_mode`` = 1) the mux ``u_clk_mux`` puts ``hclk`` on the datapath tree. The crossings below are then paths within one clock and are timed with setup and hold like any other.

Crossings (functional mode):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``run`` (hclk)
     - datapath
     - two-flop synchronizer without reset
   * - transfer request toggle (hclk)
     - datapath transfer end
     - two-flop synchronizer
   * - transfer table, index and data (hclk)
     - twiddle tables
     - held data, written by a registered strobe one datapath cycle after the synchronized request, so stable for at least three datapath cycles before use
   * - transfer acknowledge toggle (datapath)
     - hclk
     - two-flop synchronizer
   * - schedule request toggle (hclk)
     - datapath transfer end
     - two-flop synchronizer
   * - ``SCALE`` (hclk)
     - datapath copy of the schedule
     - held data, qualified by the synchronized schedule request; stable for at least two datapath cycles before use
   * - schedule acknowledge toggle (datapath)
     - hclk
     - two-flop synchronizer
   * - frame end (datapath stream)
     - frame count (datapath transfer end)
     - two-flop synchronizer on the same clock, because the two sides have different resets
   * - frame count, Gray coded (datapath transfer end)
     - hclk_div2
     - two-flop synchronizer per bit
   * - release of the datapath transfer end's reset
     - hclk
     - two-flop synchronizer into ``h_ready``
   * - ``rst_n``, ``hrst_n``
     - every domain
     - asserted asynchronously, released through a two-flop reset synchronizer per domain

The twiddle table write is a register (``table_write_q``), so a reset can end a write but never start one. Its address select is a copy of that register without reset (``table_select_q``), so a reset that ends a write does not move the address under it. ``run``'s synchronizer has no reset, so no reset changes the write's inputs between clock edges.

The crossings take these times, in cycles after the edge that starts them:

.. list-table::
   :header-rows: 1

   * - event
     - follows within
   * - ``CTRL`` write clearing ``run``
     - ``in_ready`` low after 3 clk cycles, ``out_valid`` low after 4
   * - ``CTRL`` write setting ``run``
     - ``in_ready`` high after 4 clk cycles
   * - ``TW_DATA`` write with ``run`` at 0
     - ``busy`` reads 0 after 5 clk plus 3 hclk cycles
   * - ``SCALE`` write
     - ``scale_busy`` reads 0 after 4 clk plus 3 hclk cycles
   * - last sample of a frame taken
     - the frame counted in ``STATUS`` after 3 clk plus 8 hclk cycles
   * - ``hrst_n`` rising
     - ``h_ready`` high after 6 hclk cycles, or 2 clk plus 3 hclk cycles if that is later

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop reset synchronizer. A reset of any width is taken. It acts at once, and each domain leaves it two of its own clock edges after the raw reset rises.

.. list-table::
   :header-rows: 1

   * - domain
     - clock
     - reset
     - contents
   * - datapath stream
     - ``clk``
     - ``rst_n``
     - stream position, fill count, pipeline and output queue registers, ``in_ready``
   * - datapath transfer end
     - ``clk``
     - ``hrst_n``
     - request synchronizers, acknowledge toggles and write strobe of both transfers, the schedule copy, the frame count
   * - host
     - ``hclk``
     - ``hrst_n``
     - host registers, acknowledge synchronizers, ``h_ready``
   * - divided
     - ``hclk_div2``
     - ``hrst_n``
     - frame count synchronizer and its binary copy

Both ends of each transfer, and the frame count that the host reads, follow ``hrst_n``. A reset of either domain alone therefore leaves the request and acknowledge toggles in step, and the Gray-coded count never jumps while ``hclk_div2`` samples it.

* ``rst_n`` alone resets the datapath stream. Frames in flight are dropped. The SRAM contents, twiddle tables included, are kept, so the host need not reload them. ``in_ready`` is low while the domain is in reset. The host registers, both transfers and the frame count are not touched. A twiddle transfer that is pending, or is written during the reset, is performed whenever ``run`` is 0, during the reset or after it, and ``busy`` and ``scale_busy`` read as if there had been no reset. The frames after the reset use the schedule in ``SCALE``. If ``run`` is set, the stream restarts from a new frame once the domain leaves reset.
* ``hrst_n`` alone resets the host, the divided domain and the datapath transfer end. ``run`` falls, so the datapath stops taking samples once ``run`` has crossed, and the stream restarts from a new frame when ``run`` is set again. A twiddle transfer that is pending at the reset is dropped, and its word may or may not have reached the table, so the host writes it again. No other table entry changes, and no transfer is repeated. ``SCALE`` and the datapath's copy return to all ones, and the frame count returns to 0. Frames in flight at the host reset are dropped once ``run`` has crossed, so it does not matter which schedule they finish with.
* ``h_ready`` falls with ``hrst_n`` and rises only once the host domain, the datapath transfer end and the divided domain have all left reset (see the crossing times above). No host access is taken while it is low.
* Clearing ``run`` restarts the stream in the same way as ``rst_n``, without touching the host registers, the schedule or the frame count. ``run`` must stay 0 for at least two clk cycles, since a shorter clear may be missed.

Output sample ``j`` is queued when input sample ``j + 2N + 16`` is taken at full size (``j + 2N + 7`` in the reduced configuration). The stream must therefore keep running for a frame to leave, and a stop or reset loses the last two frames and the last 16 bins (7 when reduced) of the frame before them.

Testbench
---------

The testbench compares every output sample with a bit-exact frame model and every unsaturated frame loosely with the float DFT divided by the gain of the stages that scale. It is run as ``blocks/fft/tb/run_bench.sh [--drop 1|2] [ci|full] [test ...]``. The first drop is the default. ``--drop 2`` builds the modules found in ``blocks/fft2/rtl`` in place of the first drop's modules of the same name, and fails at once if there are none. The existing tests (``smoke``, ``random``, ``tone``, ``twiddle``, ``reset_core``, ``reset_host``, ``restart``, ``test_mode``, ``frames`` and ``corrupt_twiddle``) run on both drops, on the second under the reset schedule, and so do the reset tests below.

The model counts the frames whose last sample was taken since the last host reset, so ``rst_n`` and a restart leave the count alone. ``reset_core`` makes a host access in the first ``hclk`` cycle after ``rst_n`` rises (a ``STATUS`` read, then a ``TW_ADDR`` write), and ``reset_host`` presents its first access while ``hrst_n`` is still low, so that it is taken in the first cycle after ``h_ready`` rises.

The second drop adds these:

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - ``schedules``
     - frames under every stage scaling (random and tones), under no stage scaling with small inputs, and under six fixed and two random mixed schedules with inputs small enough not to saturate; the schedule is changed with ``run`` at 0
   * - ``scale_change``
     - three changes with the stream held at a frame boundary, after which the frames in flight keep the old schedule and the next frame has the new one; nine changes while streaming, where a frame in between must match one schedule in full and never go back to the old one
   * - ``saturation``
     - full-scale frames with no stage, stage 0 only and the last stage only not scaling, and the rounded difference of +max and -max with every stage scaling; the model must have saturated in each run
   * - ``scale_readback``
     - reset value, read-back of several words with the upper bits at 0, ``scale_busy`` just after a write, a write while ``scale_busy`` ignored with ``overrun`` set, and frames under the value that was taken
   * - ``scale_reset_host``
     - a host reset alone in mid-stream with a ``SCALE`` write in the first cycle after it, then one with ``run`` set in the first cycle (``SCALE`` and the frames back at the reset value), then one while a transfer is pending
   * - ``scale_reset_core``
     - a datapath reset alone in mid-stream keeps the schedule, and a transfer completes while the datapath is in reset
   * - ``corrupt_scale``
     - ``schedules`` with the model's stage 0 bit flipped, which must fail

Both drops' design files name the same bench for signoff, with the drop chosen by the define ``FFT_DROP`` and the reduced sizes by ``FFT_REDUCED``, so no parameter is overridden. ``clk`` runs at ``+period_ns`` (10 ns unless told) and ``hclk`` at ``+hclk_ratio`` times that (1.4 unless told), a third of a period later; ``+test=`` takes a comma-separated list of tests for one run. The ``workload`` test streams frames back to back while the host polls, and prints ``FIGURE workload_from_ns`` and ``FIGURE workload_to_ns`` around the frames after the first; signoff's power runs it with ``hclk_ratio=1`` at the signed-off period and measures activity in that window. The first drop's design files list twelve runs, signoff's largest number, the last three being the reset tests (in two runs) and ``latency``. The second drop's list was already full, so its reset tests run in ``run_bench.sh`` only.

Reset tests
~~~~~~~~~~~

The reset tests hold every ``STATUS`` read to the transfer rules. A word is pending from the ``TW_DATA`` write that took it until ``busy`` reads 0, and from then on the model's table holds it. ``busy`` must not read 1 while nothing is pending, ``overrun`` must never be set, ``run`` must read as written, and once the stream has stopped and settled the frame count must equal the model's. Every ``TW_DATA`` write of these tests is made with nothing pending, so it must be taken, and the index read back from ``TW_ADDR`` must have advanced. Frames streamed after the words have landed check the tables bit for bit, and each test writes the loaded words back at its end.

Each test starts with a host reset, so that the bench knows the request toggle, and sets its own ``hclk`` period and clk phase by stopping both clocks low and starting them again. ``+hclk_ratio`` therefore applies only to the other tests of a run. The periods below are for ``clk`` at 10 ns.

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - ``twiddle_core_reset``
     - ``hclk`` at 23.9 ns and ``run`` at 0. ``TW_ADDR`` and ``TW_DATA`` in consecutive host cycles, with ``rst_n`` falling from 10 ns before to 30 ns after the write in 2 ns steps and held for two clk cycles. Each step takes two words, so the request toggle is at 1 before one of them. ``STATUS`` is read from the first host cycle after ``rst_n`` rises until ``busy`` reads 0 and then for a full transfer round trip, and a frame after each word must match the new table
   * - ``twiddle_core_sweep``
     - the same clocks and a sequential load of 128 words, each followed by ``rst_n`` 0 to 126 ns after the write in 2 ns steps and held for two clk cycles. ``STATUS`` is polled from the first host cycle after the release and the next word is written as soon as ``busy`` reads 0. The index and the table are checked after every table's worth of words
   * - ``twiddle_core_running``
     - ``hclk`` at 10.3 ns, 24 rounds at four clk phases. A word is done with the request toggle at 1 or 0, then ``rst_n`` is low for 1, 2 or 3 clk cycles in mid-frame. ``STATUS`` in the first host cycle after the release must show ``busy`` at 0 and ``run`` at 1, and a ``TW_DATA`` written in the next cycle must be taken, stay pending while ``run`` is set and land once it is cleared
   * - ``twiddle_host_reset``
     - ``hclk`` at 5.1 ns. A word is done with the request toggle at 1, then ``hrst_n`` is low for 1 or 2 ``hclk`` cycles at 20 clk phases 0.5 ns apart, with ``TW_ADDR`` and ``TW_DATA`` taken in the first two host cycles after ``h_ready`` rises and ``STATUS`` in the third (40 words). Eight more rounds have the toggle at 0 or ``hrst_n`` low for 30 cycles. Sixteen rounds then reset the host 0 to 15 cycles after a ``TW_DATA`` write, while the word is pending, and write it again after ``h_ready``. No other entry may change
   * - ``twiddle_holding``
     - the same host reset of one ``hclk`` cycle at 40 clk phases 0.25 ns apart, watched by the probe below
   * - ``frames_host_reset``
     - ``hclk`` at 7.7 ns. Frames are streamed and ``run`` cleared, then ``hrst_n`` is low for 1 to 4 ``hclk`` cycles at four clk phases. Sixteen ``STATUS`` reads from the first host cycle after ``h_ready`` must all show a frame count of 0
   * - ``latency``
     - the latencies in the table below at ``hclk_ratio`` 0.4, 0.7, 1.0, 1.4 and 2.4, over sixteen clk phases each (two at full size). The run fails on any bound exceeded and prints a ``LATENCY`` line with the worst case of each ratio
   * - ``corrupt_latency``
     - ``latency`` with every bound halved, which must fail on a bound

``run_bench.sh`` also binds ``fft_probe.sv`` into the bench for every test it runs. The probe watches the write enable of each twiddle table and the transfer holding register (``u_host.transfer_table``, ``transfer_index`` and ``transfer_data``). It fails a table write in a clk cycle in which the holding register differs from the cycle before, and a table write with no word pending. A word taken on the host port allows one write, and a host reset drops it by the time ``h_ready`` rises. The probe reaches inside the design, which signoff does not allow in a bench, so the design files name ``fft_tb.sv`` alone and signoff's runs of ``twiddle_holding`` check the transfer rules only.

The ``latency`` test measures run changes in clk edges after the ``hclk`` edge that takes the ``CTRL`` write, and the rest in ns, from the write, the clk edge that takes a frame's last sample or the rise of ``hrst_n`` to the first ``STATUS`` read or ``h_ready`` edge that shows the change. It holds each to its bound under Clocks. The worst cases below are from the reduced configuration of both drops, each the worse of the two, with ``clk`` at 10 ns:

.. list-table::
   :header-rows: 1

   * - latency
     - worst at ``hclk_ratio`` 0.4, 0.7, 1.0, 1.4, 2.4
   * - ``in_ready`` falls after a ``CTRL`` write that clears ``run``
     - 2 clk cycles at every ratio
   * - ``out_valid`` falls after the same write
     - 3 clk cycles at every ratio
   * - ``in_ready`` rises after a ``CTRL`` write that sets ``run``
     - 3 clk cycles at every ratio
   * - ``busy`` reads 0 after a ``TW_DATA`` write with ``run`` at 0
     - 44, 56, 60, 70, 96 ns, within 4 clk + 3 hclk cycles
   * - ``scale_busy`` reads 0 after a ``SCALE`` write (second drop)
     - 32, 49, 50, 70, 96 ns, within 3 clk + 3 hclk cycles
   * - a frame's count reaches ``STATUS`` after its last sample
     - 57.7, 78.9, 99.7, 127.9, 197.8 ns, within 3 clk + 7 hclk cycles
   * - ``h_ready`` rises after ``hrst_n`` rises
     - 31.3, 41.6, 59.4, 83.1, 142.5 ns, 0.4 to 1.5 ns under the bound

Reset skew
~~~~~~~~~~

Two rules cannot fail in a zero-delay simulation: that a reset assertion never starts a twiddle table write or moves its address, and that the frame count never shows a value it did not hold. ``make reset-skew`` (``scripts/reset_skew.py``, bench ``blocks/fft/tb/fft_skew_tb.sv``) synthesizes the reduced block of each drop to kit cells and simulates it in Icarus Verilog with 50 ps cells and every flop's reset pin late by its own 0 to 1.5 ns. It sweeps ``rst_n`` alone and ``hrst_n`` alone across the clock period at four ``hclk`` periods, checks every write at the SRAM's pins against its setup time and the host's words, reads the table back, and classes every frame count value seen at the ``hclk_div2`` synchronizer, ``frames_div_q`` and ``STATUS``. ``make reset-skew-ci`` runs the reduced sweep, which CI runs.

First drop
----------

The first netlist drop of the block had no ``SCALE`` register and no ``scale_busy`` bit. Every stage scaled by one half with truncation, outputting ``(line + x) >>> 1`` and storing ``(line - x) >>> 1`` at ``WIDTH+1`` bits, which never saturates. Its range is that of the second drop's reset schedule, but its results differ in the rounding. That drop is kept buildable, and the testbench checks either drop against the model set for it.
