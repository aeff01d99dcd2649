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

Not run
-------

* Seed 4 and hold were not run out of context. Hold belongs to the placed
  top.
* The frame store passes mem_clock by 1.7 % on seed 3, so a fourth seed may
  miss it.
