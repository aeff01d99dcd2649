Flash bridge protection and the update procedure
================================================

The shipping image must protect itself, so the flash bridge of 1.1 refuses
every program or erase outside the update slot, chip erase, status register
writes and every opcode that it does not list (see Configuration flash in
the interface note). We checked the refusal logic alone, then the whole hub
with a flash model on the configuration pins, and then the flash image
check.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and command
     - Result
   * - refusal unit test
     - cd07bd5, ``make test-control-flash_protect``
     - 4610 checks pass. 16 of 256 opcodes pass, 768 of 1024 writes refused
   * - control unit tests
     - cd07bd5, ``make test-control``
     - 7 of 7 pass
   * - out-of-context control unit
     - cd07bd5, ``make ooc UNIT=control_unit FREQ=67``
     - ctrl_clock 126.26 MHz against 67 MHz
   * - top_flash, top_flash_update
     - e8448ec, ``python3 flow/run_top_cases.py top_flash top_flash_update``
     - 35 and 36 checks pass, 197 s and 410 s of Verilator
   * - four-state run
     - e8448ec, ``make fourstate``
     - 33 of 33 checks pass in 1733 s, so the new testbench code and the
       flash model build in Icarus
   * - flow self-test
     - 3dfe40e, ``make test-flow``
     - every case passes, the flash image among them

The update case shows the order of a whole update with the cameras running:

::

    flash: command 20 at 000000 refused, bytes 5a 5b 58 59 kept
    flash: command 02 at 3fff00 refused, bytes 9a 9b 98 99 kept
    flash at 1316.163 us: erase of 64 KiB at 400000
    flash at 2532.823 us: page program of 256 bytes at 400000
    flash at 2688.563 us: page program of 16 bytes at 400100
    flash update at 5059.050 us: 272 bytes at 400000 read back equal
    reload pulse low for 20.480 us

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Result
   * - chip erase 0xC7 in the passed list
     - flash_protect, top_flash
     - 6 misses, 2 failed checks (flash, flash refusals)
   * - slot start 0x3F
     - flash_protect
     - 12 misses
   * - CS# left low for the refused byte
     - flash_protect
     - 1011 misses
   * - a clear wins over a refusal in the same cycle
     - flash_protect
     - 1 miss
   * - slot check inverted
     - top_flash_update
     - 3 failed checks (flash, flash refusals, flash update)
   * - slot check with ``||`` for ``&&`` (M16)
     - ``python3 flow/mutants.py run M16``
     - caught
   * - boot address check off, size limits one byte loose
     - ``python3 flow/flow_selftest.py flash_image``
     - wrong_boot, overlap and update_large fail

Not run
-------

* The flash image was made only from small bitstreams of a test design. No
  update bitstream exists yet, and a CI place and route of this tree with
  router2 did not converge (overused wires fell to 8 by iteration 80 and
  rose to 2772 by iteration 245, when it was stopped), so no packed shipping
  bitstream of the hub itself was checked.
* The reconfiguration from the slot and the fallback are device behaviour
  and are not simulated.
