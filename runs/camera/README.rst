Camera controller and tone unit
===============================

Both units were synthesized alone with ``synth_ecp5 -nowidelut`` and placed
and routed out of context at 120 MHz, a third above merge_clk, on seeds 1 to 3::

    yosys -p "read_slang rtl/lane/lane_pkg.sv rtl/camera/camera_pkg.sv \
        rtl/camera/small_fifo.sv rtl/camera/camera_controller.sv --top camera_controller; \
        synth_ecp5 -nowidelut -top camera_controller -json camera_controller.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --placer static --freq 120 --seed 1 --json camera_controller.json

The tone unit was run the same way with ``rtl/camera/tone_unit.sv`` in place of
the two controller files.

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - FF
     - LUT RAM
     - EBR
     - MULT18X18D
     - Fmax seed 1
     - Fmax seed 2
     - Fmax seed 3
   * - camera_controller
     - 1013
     - 139
     - 1349
     - 20 DPR16X4
     - 1
     - 0
     - 142.9 MHz
     - 145.1 MHz
     - 134.3 MHz
   * - tone_unit
     - 323
     - 138
     - 798
     - 0
     - 1
     - 2
     - 141.7 MHz
     - 130.4 MHz
     - 132.1 MHz

::

    Info: Max frequency for clock 'clock': 142.88 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clock': 141.68 MHz (PASS at 120.00 MHz)

The controller's EBR is the LOG2_MANT table and the tone unit's is LNS_ADD.
The four camera controllers and four tone units of the hub therefore take
8 EBR and 8 multipliers, against the 16 and 16 estimated for tone and
statistics.

Fixes
-----

The first tone unit run failed at 102.2 MHz. The path started at the LNS_ADD
block RAM, whose unregistered output has a clock-to-out of 4.1 ns, and went
straight into the 17-bit saturating add. We registered the table output before
the add, which costs one pipeline stage (the unit is now nine stages from q to
D) and moved the setup's probe capture one cycle later.

The controller passed at first but fell to 123.6 MHz on seed 1 once the link
synchronizers moved into the receiver. The critical path ran from the triple
FIFO flags through the parser's next state into the clock enable of the
340-bit lane bundle. The bundle load is now a registered enable one cycle after
the header setup, which is safe because the first triple of a frame is pushed
two cycles after the parser leaves the setup state at the earliest.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - tone_unit
     - 102.2 MHz, fail
     - 141.7 MHz (seed 1)
   * - camera_controller
     - 123.6 MHz (seed 1)
     - 142.9 MHz (seed 1)

Not checked
-----------

* The nextpnr logs of these runs give no hold figure, so only setup is covered.
* Out of context, the ports have no placement constraints, so paths to the
  frame store, receiver FIFO and lane are timed only inside the full chip run.
