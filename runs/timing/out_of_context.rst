Receiver and frame store out of context at 200 MHz
==================================================

Both units were placed and routed alone on seeds 1 to 3, side by side, with
yosys 0.69 (``synth_ecp5 -nowidelut``) and nextpnr-ecp5 0.11.1
(``--placer static``, router1). The RTL of both units is that of a4e64c0 and
is unchanged up to the commit that adds this note. The commands were::

    SEED=N tb/unit/link/timing.sh
    make -C tb/unit/memory timing SEED=N

The receiver run is ``link_receiver_core`` with cam_clock at 200 MHz and
merge_clock at 120 MHz. The frame store run is the whole ``frame_store``
with its 13 HyperRAM pins placed, mem_clock at 200 MHz and merge_clock at
120 MHz, and beside it the memory side alone (controller and streams). The
link script had stopped working when ``async_fifo`` gained its hand-placed
DP16KD, because it did not read the cell declarations of
``flow/ecp5_cells.sv`` (``unknown module 'DP16KD'``), and it wrote every seed
into one folder. Both were fixed before these runs.

Results
-------

Figures in MHz, as nextpnr printed them after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - link_receiver_core
     - cam_clock
     - 200
     - 226.24
     - 207.30
     - 215.24
   * - link_receiver_core
     - merge_clock
     - 120
     - 287.52
     - 291.72
     - 285.23
   * - frame store with pins
     - mem_clock
     - 200
     - 206.40
     - 213.54
     - 203.42
   * - frame store with pins
     - merge_clock
     - 120
     - 172.44
     - 189.83
     - 165.45
   * - memory side
     - mem_clock
     - 200
     - 217.86
     - 224.16
     - 216.73

Every clock passes on every seed. The receiver reached 158.0 to 162.3 MHz
in cam_clock on the same seeds before the FIFO flags and the block RAM pins
of ``async_fifo`` were registered (``runs/link/timing.md``). Its worst paths
are now in the eye trainer, all inside one or two slices of each other::

    seed 1: trainer.run_length[0] -> trainer.run_length[0] LSR   4.42 ns, 1.58 ns logic, 2.84 ns routing
    seed 2: trainer.run_length[0] -> trainer.run_length[0] LSR   4.82 ns, 1.58 ns logic, 3.24 ns routing
    seed 3: trainer.best_end[0] -> trainer.target[0] DI           4.65 ns, 1.67 ns logic, 2.97 ns routing

The frame store's worst mem_clock paths on seeds 1 and 3 end at the read
word hold register of the streams, with three quarters of the delay in
routing, and on seed 2 at the training state of the controller::

    seed 1: read_valid -> streams.port_held M                    4.84 ns, 1.29 ns logic, 3.55 ns routing
    seed 2: controller.taps_last -> controller.at_target DI      4.68 ns, 1.29 ns logic, 3.39 ns routing
    seed 3: read_valid -> streams.port_held M                    4.92 ns, 1.12 ns logic, 3.80 ns routing

Frame store after the pin registers
-----------------------------------

The flop stage in front of the HyperRAM I/O registers, the registers around
the burst buffer and the second reset copy (542ba6e) moved the frame store
below its target on seeds 1 and 3. The memory RTL of d0a6bc4 is that of
542ba6e, and we reran it there. All three seeds failed on the same path in
the unpacker of the streams, from the grant through the shared held-count
multiplexer and the take decision into the held word, five LUTs with three
quarters of the delay in routing::

    seed 1: streams grant -> streams.port_held M                 5.27 ns, 1.29 ns logic, 3.97 ns routing
    seed 2: streams grant -> streams.port_held M                 4.99 ns, 1.29 ns logic, 3.69 ns routing
    seed 3: streams grant -> streams.port_held M                 5.05 ns, 1.29 ns logic, 3.75 ns routing

In 04a3e05 each read port unpacks from its own held count and final-word
flag, and the port select is a flop (``reading``) loaded with the grant.
The enable of a held word is then one LUT from flops, and its data no longer
passes the port multiplexer. Each pair register now takes its own port's
pair, so it differs from before only on cycles where its valid is low, and
the FIFO overwrites such a word before it can be read. The pin traces of
the basic, delay_step, first_cycle and bandwidth cases are byte-identical
before and after, gaps included, and the testbench logs match.

The top-level cases and ``make ram-pins`` ran on 04a3e05, and the unit
checks and traces on 5175eee, which changes one word of a comment. The
traces were written with ``+case=tests/cases/memory/CASE.txt +trace=FILE``
by the binary of ``make test-memory`` and by one built with the same
Verilator command from the ``rtl``, ``sim``, ``tests`` and
``tb/unit/memory`` folders of d0a6bc4.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make test-memory``
     - 9 cases pass, 2 fail as they must
   * - ``make test-common``
     - 18 passed, 0 failed
   * - ``make lint``
     - pass
   * - ``make ram-pins``
     - 184 block RAMs, 114 control pin groups, 0 driven through logic
   * - ``python3 flow/run_top_cases.py --jobs 1 top_smoke top_mem_delay
       top_reset_mem top_loss``
     - 4 passed (35, 35, 37 and 35 checks)
   * - ``compare_traces.py`` and ``cmp`` on basic, delay_step, first_cycle
       and bandwidth
     - 321, 773, 322 and 513 bursts, none differing, no gap moved
   * - ``make -C tb/unit/memory equivalence REFERENCE=d0a6bc4``
     - no output differs within 14 cycles of a memory reset

The equivalence target builds a miter of ``frame_store_streams`` in the
tree and in the reference commit and asks yosys ``sat`` for any output
difference up to the given depth, from every input sequence that starts
with a memory reset. The pair data are compared only with their valid
asserted. The check is bounded, takes registers without reset as zero on
both sides and treats the asynchronous resets as synchronous. It failed as
it must with one held-count test of the pair select edited in the tree.

Figures in MHz as ``check_timing.py`` printed them, from
``make -C tb/unit/memory timing SEED=N``. Seeds 1 and 3 before ran side by
side and seed 2 later, and the three seeds after ran one by one.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Target
     - d0a6bc4 seed 1
     - d0a6bc4 seed 2
     - d0a6bc4 seed 3
     - 04a3e05 seed 1
     - 04a3e05 seed 2
     - 04a3e05 seed 3
   * - frame store with pins
     - mem_clock
     - 200
     - **189.9**
     - 200.4
     - **198.2**
     - 220.0
     - 213.5
     - 213.1
   * - frame store with pins
     - merge_clock
     - 120
     - 191.9
     - 171.7
     - 189.8
     - 188.5
     - 171.2
     - 169.4
   * - memory side
     - mem_clock
     - 200
     - 211.4
     - 210.1
     - 204.0
     - 206.5
     - 214.4
     - 218.3

The CK enable crossing routes in 1.64 to 2.10 ns after the change against
its budget of 3.25 ns. The worst mem_clock paths are still five LUTs, but
with shorter routes. On seed 1 it lies within the burst state of the
controller, and on seeds 2 and 3 it runs from the write assembler into the
count of its input skid buffer::

    seed 1: controller.step -> controller burst state DI           4.55 ns, 1.29 ns logic, 3.25 ns routing
    seed 2: assembler state -> streams.write_input count DI        4.68 ns, 1.29 ns logic, 3.39 ns routing
    seed 3: streams.closed -> streams.write_input count DI         4.69 ns, 1.29 ns logic, 3.40 ns routing

Not run
-------

* Seed 4 and hold were not run out of context. Hold belongs to the placed
  top.
* The receiver figures above are those of a4e64c0 and were not rerun.
* The change was not placed and routed in the full design.
* The names in the paths before the change are generated by the mapper
  (``streams.pending_TRELLIS_FF_...``, ``read1_fifo.write_step_LUT4_...``).
  We placed the end points of each path from the source lines that the
  netlist gives for its flops, and took the source before the change to be
  the two-bit grant register from its line and its clock enable. The LUTs
  between them were not traced back to the RTL.
