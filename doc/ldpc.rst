LDPC decoder test block
=======================

The LDPC decoder (``ldpc_top``) decodes a rate-1/2 quasi-cyclic LDPC code with the layered offset min-sum algorithm. A frame of ``n`` channel LLRs is loaded one LLR per cycle, decoded in at most 10 iterations, and its ``k`` information bits are unloaded one bit per cycle. It is the second test block of the ECO tool, so it is built to have SRAM message memories, a wide datapath and a clock near its limit, not to be a product.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - parameter
     - full
     - reduced (CI, ``LDPC_REDUCED``)
   * - lifting size ``Z``
     - 24
     - 8
   * - code length ``n = 24 Z``
     - 576
     - 192
   * - information bits ``k = 12 Z``
     - 288
     - 96
   * - check-node units
     - 24
     - 8
   * - APP memory, ``Z`` x 8 bits a word
     - 3 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``
   * - message memory, ``Z`` x 6 bits a word
     - 3 x ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (144 of 192 bits used)
     - 1 x ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (48 of 64 bits used)

``Z`` is the only parameter of ``ldpc_top``. It defaults to 24, or to 8 when ``LDPC_REDUCED`` is defined, and it must be a value for which a base-matrix ROM has been generated (24 and 8 today); any other value stops elaboration. The full size was first planned at ``Z`` = 48 (eleven macros) and then set to 36 (nine macros) from estimates, but the flow placed about 38,000 cells at 36, so ``Z`` moved to 24 (see Size). We use the 256x64 macro for the reduced message memory too, rather than the exact-fit 256x48, so that both configurations carry the same two macro types.

The code
--------

The parity-check matrix is a 12 x 24 array of ``Z`` x ``Z`` blocks. A block is either empty or a circulant with a shift ``s`` (0 to ``Z``-1): check ``j`` of the block row is joined to variable ``(j + s) mod Z`` of the block column. Variable ``i`` of block column ``c`` is code bit ``v = c Z + i``.

* Block columns 0 to 11 carry the information bits, so the code is systematic and information bit ``v`` is code bit ``v``.
* Block columns 12 to 23 are the parity part. Column 12 has shift 1 in rows 0 and 11 and shift 0 in row 6. Column ``12 + i`` (``i`` = 1 to 11) has shift 0 in rows ``i - 1`` and ``i``. The three blocks of column 12 add up to the identity, so the sum of all block rows gives the first parity block, and each row in turn then gives the next one (back-substitution).
* Every block row has exactly six blocks (``dc`` = 6): row 6 has three information blocks, the others four. The 72 blocks are the code's edges.

The information part comes from ``blocks/ldpc/model/ldpc_code.py``. It draws the positions with a seeded random generator (every information column has three or four blocks) and then the shifts, one block at a time, refusing any shift that closes a 4-cycle in the lifted graph. The result is accepted only when a breadth-first search of the lifted graph finds no cycle shorter than 6. The shifts are searched for each ``Z`` on the same positions. The generator writes one ROM module per ``Z`` (``blocks/ldpc/rtl/ldpc_base_z24.v`` and ``ldpc_base_z8.v``), whose header shows the base matrix and the girth found. Both have girth 6 with the default seed 1.

Edges are numbered ``e`` = 0 to 71 in decoding order: block row by block row, and within a row by ascending block column. Position ``t`` = 0 to 5 of a block in its row is ``e mod 6``.

Arithmetic
----------

Every value is two's complement.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - range used
   * - channel LLR (``in_llr``)
     - 6
     - -32 to 31 (the reference model's channel never gives -32; the port accepts it)
   * - APP word ``A``
     - 8
     - -128 to 127, saturating
   * - difference ``Q = A - R``
     - 8
     - -128 to 127, saturating
   * - check message ``R``
     - 6
     - -30 to 30
   * - magnitude ``m``
     - 5
     - 0 to 30, after the clip and the offset

A positive LLR favours bit 0. The hard decision of a value is 1 when it is negative and 0 otherwise, so a zero APP word decides 0, and zero counts as positive wherever a sign is taken.

**Load.** Each APP word is set to its channel LLR, sign-extended. The messages of the first iteration are taken as 0 whatever the message memory holds, so no clearing is needed between frames.

**Layer update.** Layers are the block rows 0 to 11 in order. For each check ``j`` of layer ``l`` and each position ``t`` of the layer, with ``v_t`` the variable that block ``t`` joins to check ``j``:

#. ``A_t`` = APP word of ``v_t`` as it stands when the layer starts.
#. ``Q_t = sat8(A_t - R_old)``, with ``R_old`` the message that this edge and check wrote in the previous iteration (0 in the first). ``sat8`` clamps to -128 and 127.
#. ``m_t = max(min(|Q_t|, 31) - 1, 0)``: the magnitude is clipped to the message range and the offset of 1 is taken off, down to 0.
#. ``S`` = exclusive OR of the hard decisions of ``Q_0`` to ``Q_5``.
#. ``M_t`` = the smallest ``m`` of the five other positions.
#. ``R_new = -M_t`` if ``S`` XOR hard(``Q_t``) is 1, else ``+M_t``. A zero magnitude gives 0.
#. APP word of ``v_t`` = ``sat8(Q_t + R_new)``, and ``R_new`` replaces ``R_old``.

The six variables of a check lie in different block columns, and a circulant joins each variable of a column to one check only, so the ``Z`` checks of a layer are independent and are updated together.

The check-node units find ``M_t`` with two minima: ``min1`` is the smallest ``m``, ``index`` the first position (lowest ``t``) that holds it, and ``min2`` the smallest ``m`` of the other positions, which equals ``min1`` on a tie. Position ``index`` receives ``min2`` and every other position ``min1``. This gives ``M_t`` exactly, so the tie rule does not change any output. The offset is taken off before the minima are found, which is equivalent because the offset is monotonic.

**Offset.** We chose 1, the smallest offset that is not zero. With the channel scale of the reference model (2 steps per natural LLR unit) it amounts to 0.5. It gave the fewest frame errors in the model at every point we tried, 300 frames per point at ``Z`` = 36 (``ldpc_model.py --z 36 --frames 300 --seed 11 --ebn0 E --offset O``):

.. list-table::
   :header-rows: 1

   * - Eb/N0
     - offset 0
     - offset 1
     - offset 2
     - offset 3
   * - 1.5 dB
     - 175
     - 98
     - 290
     - 300
   * - 2.0 dB
     - 46
     - 8
     - 115
     - 299
   * - 2.5 dB
     - 2
     - 0
     - 3
     - 223

**Iterations and early stop.** An iteration is the 12 layers in order. During an iteration the decoder keeps two flags:

* ``unsatisfied``: some check of some layer had odd parity in the hard decisions of its ``A_0`` to ``A_5`` (the APP words as read at the start of the layer);
* ``changed``: some APP word written back had a hard decision other than that of the word read for it at the start of the same layer.

At the end of every iteration the decoder stops if both flags are 0, or if it has done 10 iterations. Both flags 0 means that no hard decision moved during the iteration, so every check was evaluated on the final hard decisions and the syndrome of the result is zero. A word that becomes a codeword during an iteration is therefore recognised at the end of the next one at the earliest. A decode always takes at least one iteration.

**Results.** The output carries the hard decisions of code bits 0 to ``k``-1 in that order. ``out_iterations`` is the number of iterations done (1 to 10), and ``out_parity_ok`` is 1 when the decoder stopped on both flags 0, including at iteration 10. At iteration 10 with a flag set, ``out_parity_ok`` is 0, even if the word happens to be a codeword.

Datapath
--------

The decoder has three phases: load, decode and unload. The input port is ready only in the load phase and the output port valid only in the unload phase, so one frame is handled at a time.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - loader
     - ``ldpc_load``
     - takes the LLRs, packs ``Z`` of them into a block-column word and writes it to the APP memory
   * - APP memory
     - ``ldpc_mem``
     - 24 words of ``Z`` x 8 bits, one per block column; entry ``i`` (variable ``i`` of the column) is bits ``8i+7`` to ``8i``
   * - message memory
     - ``ldpc_mem``
     - 72 words of ``Z`` x 6 bits, one per edge, at address ``e``; entry ``j`` (check ``j`` of the row) is bits ``6j+5`` to ``6j``
   * - shifters
     - ``ldpc_rotate``
     - on the way in, entry ``j`` of the output is entry ``(j + s) mod Z`` of the APP word; on the way out the inverse, by ``(Z - s) mod Z``; each has an output register
   * - check-node units
     - ``ldpc_cnu``
     - ``Z`` units, unit ``j`` serves check ``j`` of the current layer
   * - control
     - ``ldpc_control``
     - phases, layer and iteration counters, base-matrix ROM, early stop
   * - unloader
     - ``ldpc_unload``
     - reads the 12 information words and sends their hard decisions
   * - memory test
     - ``ldpc_bist``
     - one March C- controller for the APP macros and one for the message macros

Every macro output is registered at once, by a register that takes the read data at every clock edge. A read is thus issued two cycles before its data is used.

A layer takes 19 cycles (``2 dc + 7``) in two phases. In the read phase the six block columns of the layer are read, one a cycle, together with their old messages. Each unit forms ``Q_t``, keeps it with the hard decision of ``A_t`` in a six-entry shift register (six times 9 bits), and updates its minima. In the write phase the units take the entries back in the same order, form the new message and APP word, and the word goes back through the inverse shifter to the APP memory, while the message is written to the message memory. The next layer starts reading only after the last write, so single-port macros suffice.

.. list-table::
   :header-rows: 1

   * - step of the layer
     - work (``t``, ``w`` = 0 to 5)
   * - ``t``
     - APP read of the block column of position ``t``, message read of edge ``6l + t``
   * - ``t + 1``
     - read data registered
   * - ``t + 2``
     - in-shifter, registered; old message registered (forced to 0 in the first iteration)
   * - ``t + 3``
     - ``Q_t`` formed and shifted into the unit's store; check parity accumulated
   * - ``t + 4``
     - magnitude ``m_t`` and sign registered
   * - ``t + 5``
     - minima, ``index`` and sign product updated
   * - ``11 + w``
     - ``R_new`` and the new APP word formed from entry ``w``, registered
   * - ``12 + w``
     - message write of edge ``6l + w``; out-shifter, registered
   * - ``13 + w``
     - APP write of the block column of position ``w``

An iteration takes 12 x 19 = 228 cycles.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock; every register and macro runs on its rising edge
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``bist_en``
     - in
     - 1
     - static; 1 selects the memory test. It may change only while ``rst_n`` is low
   * - ``in_valid``
     - in
     - 1
     - an LLR is offered on ``in_llr``
   * - ``in_ready``
     - out
     - 1
     - the decoder takes the LLR at this edge if ``in_valid`` is also high; high only in the load phase
   * - ``in_llr``
     - in
     - 6
     - channel LLR, two's complement, code bit order
   * - ``out_valid``
     - out
     - 1
     - a hard decision is on ``out_bit``; high only in the unload phase
   * - ``out_ready``
     - in
     - 1
     - the receiver takes ``out_bit`` at this edge if ``out_valid`` is also high
   * - ``out_bit``
     - out
     - 1
     - hard decision, information bits in order 0 to ``k``-1
   * - ``out_last``
     - out
     - 1
     - high with the last bit of the frame (bit ``k``-1)
   * - ``out_iterations``
     - out
     - 4
     - iterations done for the frame being unloaded, 1 to 10
   * - ``out_parity_ok``
     - out
     - 1
     - the frame being unloaded stopped on a zero syndrome
   * - ``bist_done``
     - out
     - 1
     - the memory test has finished
   * - ``bist_fail``
     - out
     - 1
     - the memory test found a fault; final once ``bist_done`` is 1

Both streams transfer one item at each rising edge where valid and ready are high together. ``in_ready`` and ``out_valid`` come from registers and never depend on ``in_valid`` or ``out_ready`` in the same cycle. Once ``out_valid`` is high it stays high, with ``out_bit`` and ``out_last`` stable, until the bit is taken. ``in_valid`` may be high or low in any cycle, and a receiver may hold ``out_ready`` low for any number of cycles. With ``in_valid`` and ``out_ready`` held high, both ports move one item every cycle without gaps.

``out_iterations`` and ``out_parity_ok`` change only at the edge that ends a decode, before ``out_valid`` rises, and then hold until the end of the next decode. They are 0 after reset.

Phases and latency
------------------

The decoder leaves reset in the load phase. It takes ``n`` LLRs, in code bit order (``in_llr`` of the first transfer is code bit 0), and then decodes. There is no frame marker: the count alone ends the frame. After the last of the ``k`` hard decisions has been taken, the decoder returns to the load phase. The cycle counts below are fixed by the design, and a bench may check them. Edges are counted from the rising edge at which the transfer in question takes place, as 0.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - last LLR of a frame taken
     - 0
   * - ``in_ready`` low
     - from just after edge 0 until the next load phase
   * - first output bit can be taken, frame decoded in ``T`` iterations
     - ``228 T + 5`` (``out_valid`` rises just after edge ``228 T + 4``)
   * - last output bit taken
     - 0
   * - ``in_ready`` high again
     - just after edge 1, so the next frame's first LLR can be taken at edge 2

With both ports running without gaps, the first LLRs of two frames in a row are ``n + 228 T + k + 5`` edges apart.

Reset
-----

``rst_n`` resets every register at once, at any width and whatever the phase: the decoder returns to the load phase at the first LLR of a new frame. A frame that was being loaded, decoded or unloaded is dropped, and no further output is given for it. The memories keep their contents; this is harmless, because a load rewrites all 24 APP words and the first iteration does not use the old messages.

The synchronizer releases the internal reset at the second rising edge after ``rst_n`` rises, and ``in_ready`` rises after the third. ``in_ready`` is low while ``rst_n`` is low and until then, so no stream port takes a transfer while the logic behind it is in reset. ``out_valid``, ``out_last``, ``out_iterations``, ``out_parity_ok``, ``bist_done`` and ``bist_fail`` are 0 over the same time.

Memory test
-----------

With ``bist_en`` at 1 the memory test runs once after each reset release. A mux in front of every macro's functional inputs then selects the test controllers, and the stream ports stay idle (``in_ready`` and ``out_valid`` 0). The macros' own BIST pins are not used: they are tied off, with ``A_BIST_EN`` at 0, and ``A_DLY`` is tied to 1 as the datasheet recommends. Bit masks are tied to all ones.

Two controllers run at the same time, one over the APP macros (64 words) and one over the message macros (256 words). Each drives its macros in parallel with the same address and data, and runs March C- over every word:

#. ascending, write 0;
#. ascending, read 0 then write 1, word by word;
#. ascending, read 1 then write 0;
#. descending, read 0 then write 1;
#. descending, read 1 then write 0;
#. ascending, read 0.

"0" and "1" are words of all zeros and all ones. Each read is compared, two cycles after it is issued, with all 64 bits of the registered read data of every macro of the group, including the bits that the decoder leaves unused. ``bist_fail`` rises at the first mismatch and stays high until reset. ``bist_done`` rises when both controllers have finished, just after the 2565th rising edge after ``rst_n`` rises (``10 x 256 + 5``), and stays high until reset. ``bist_fail`` is final at that point. With ``bist_en`` at 0 both outputs stay 0.

A bench can plant a fault in a behavioural macro model (``+define+FUNCTIONAL``) through the instance path ``u_app.g_macro[M].u_ram.g_64x64.u_macro`` or ``u_message.g_macro[M].u_ram.g_256x64.u_macro``, macro ``M`` holding bits ``64M+63`` to ``64M`` of its memory word.

Registers
---------

The main state is held in these registers (in ``u_control`` unless named otherwise). All of them are reset by the synchronized reset.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - content
   * - ``phase``
     - 2
     - 0 load, 1 decode, 2 unload
   * - ``iteration``
     - 4
     - iterations completed in this decode, 0 to 9
   * - ``layer``
     - 4
     - layer being decoded, 0 to 11
   * - ``step``
     - 5
     - cycle within the layer, 0 to 18
   * - ``read_edge``, ``write_edge``
     - 7 each
     - edge of the current read and of the current write-phase entry
   * - ``unsatisfied``, ``changed``
     - 1 each
     - the early-stop flags of the current iteration
   * - ``iterations``, ``parity_ok``
     - 4, 1
     - the results on ``out_iterations`` and ``out_parity_ok``
   * - ``u_load.position``, ``u_load.column``
     - 6, 5
     - next LLR's place in its block column, and the block column
   * - ``u_unload.loaded``
     - 4
     - information words moved to the output shift register so far
   * - ``u_bist_app.element``, ``u_bist_message.element``
     - 3 each
     - March element, 6 when finished

Reference model
---------------

``blocks/ldpc/model/ldpc_model.py`` encodes, passes words through the channel and decodes exactly as the RTL does (``decode`` returns the hard decisions, the iteration count and the parity flag). The channel sends bit 0 as +1 and bit 1 as -1 and adds Gaussian noise of variance ``1 / (2 R Eb/N0)`` with ``R`` = 1/2. The LLR ``2 y / variance`` is multiplied by 2, rounded half up and clipped to -31 and 31.

The command line writes a set of frames for a bench::

   python3 blocks/ldpc/model/ldpc_model.py --z 8 --frames 20 --ebn0 3 1 --seed 1 --out build/ldpc/frames

``--ebn0`` takes one or more points in dB, used in turn frame by frame; ``--kind random`` gives uniform 6-bit LLRs instead of channel frames, which include -32 and mostly run 10 iterations. The folder receives:

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``llr.hex``
     - ``n`` per frame
     - the LLRs in input order, two hex digits (the 6-bit two's complement value, 00 to 3f)
   * - ``bits.hex``
     - ``k`` per frame
     - the expected output bits in output order, ``0`` or ``1``
   * - ``status.hex``
     - 1 per frame
     - two hex digits: bit 4 ``out_parity_ok``, bits 3 to 0 ``out_iterations``
   * - ``info.hex``
     - ``k`` per frame
     - the information bits that were sent (for error counts, not for checking the decoder)
   * - ``frames.txt``
     - a header, then 1 per frame
     - ``z``, ``frames``, ``n`` and ``k`` on lines of their own, then one line per frame: kind, Eb/N0, iterations, parity flag, bit errors

Frames follow each other without separators, so frame ``f`` starts at line ``f n`` of ``llr.hex`` and ``f k`` of ``bits.hex``; the ``.hex`` files can be read with ``$readmemh``.

The bench entries of the design files, which signoff runs on the RTL and on the synthesized and final netlists and from which it takes the activity for power, read committed frame sets in ``blocks/ldpc/tb/frames`` (six channel frames and two random ones for each size). ``run_bench.sh frames`` writes them, and every other call of the script writes them again under ``build/`` and fails when the committed copy differs. The bench's clock follows ``+period_ns`` (10 ns when it is not given), and the power workload sets it to the period being signed off.

Size
----

The size is counted on placed standard cells without fill, with tie cells and the clock tree, and the aim is 20,000 to 30,000 cells at full size. If the count falls outside, ``Z`` moves, not the function. Most of the logic grows with ``Z``:

* registers: 96 per check-node unit (old message 6, store 54, magnitude and sign 6, minima, index and sign product 14, parity 1, outputs 15), the read registers (64 per macro), the two shifter outputs (``Z`` x 8 each) and the loader's packing register (``Z`` x 6);
* the two shifters, ``Z`` x 8 two-input muxes per stage, 5 stages at ``Z`` = 24;
* the test muxes and comparators, 64 bits per macro.

We synthesized ``ldpc_top`` with yosys against the kit's typical Liberty, with the macros read as blackboxes from their Liberty files: ``synth -flatten``, ``dfflibmap`` and ``abc`` (6 ns) with the platform's don't-use cells, then ``hilomap``. The counts have no buffers, because ABC was not asked to buffer. Every register has the asynchronous reset, because the kit has no flip-flop without a reset pin, and a flip-flop whose reset pin is tied off would get a tie cell of its own in the flow's tie repair.

.. list-table::
   :header-rows: 1

   * - ``Z``
     - standard cells
     - flip-flops
     - macros
   * - 48
     - 27,195
     - 6,559
     - 11
   * - 40
     - 22,802
     - 5,479
     - 9
   * - 36
     - 20,740
     - 5,003
     - 9
   * - 32
     - 18,060
     - 4,395
     - 7
   * - 8 (reduced)
     - 4,882
     - 1,209
     - 2

These counts first led to ``Z`` = 36, by the FFT's factor of 1.29 from logic cells after synthesis to placed cells. The flow does not keep that factor here. At ``Z`` = 36 its own synthesis (``ABC_AREA`` = 1, with buffering) gave 38,261 cells, of which 8,392 were buffers, and after the clock tree 37,857 standard cells were placed, a factor of 1.83 over the count above. The flow's tie repair added 1,845 tie cells to the nine macros. By that factor ``Z`` = 28 would place about 30,000 cells and ``Z`` = 24 about 26,000, so the full size is ``Z`` = 24, with six macros. Its placed count is given in the start's run record.

Constraints
-----------

``blocks/ldpc/sdc/ldpc_func.sdc`` and ``ldpc_bist.sdc`` constrain the two modes. Both take the period from ``LDPC_PERIOD_NS``, and both time the single clock ``clk`` with the same uncertainty, derates and port budgets. ``rst_n`` enters the synchronizer and gets a bound of one period instead of a clocked budget. ``bist_en`` is set by case analysis, 0 in func and 1 in bist, so each mode times only the macro inputs that its mux selects.

On the same rough placement, with the slow-corner Liberty, an ideal clock and placement-estimated wires, the slowest paths were the macro read into its read register (5.15 ns clock to output, plus 0.20 ns setup) and the write-phase update of the check-node units (4.99 ns from the step counter, plus 0.21 ns setup). The block's limit is therefore set by the macros, near 5.4 ns before the clock tree, the derates and the uncertainty are added.
