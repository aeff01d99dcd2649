Resets from another domain
==========================

Cause
-----

``handshake_sync`` and ``async_fifo`` set a reset bridge on each side from
either side's reset. A ctrl_clk reset therefore cleared ``destination_valid``
and ``destination_data`` of ``enable_to_merge`` at a phase of merge_clk that
depended on routing, and ``merge_camera_enable`` could load valid 1 with some
data bits already cleared. The same held for every handshake and for the
read side of every FIFO. The crossing check passed all of them, because it
accepted every crossing into a ``reset_sync`` and never followed the flops
that the bridge cleared.

We extended ``flow/crossings.py`` to follow every flop whose set or clear can
be asserted through the set or clear of a flop in another clock domain. On
the CI place and route of f1afbc4 it failed 26 resets, for example::

    FAIL: reset from pix_clock at core.control.timing_to_merge.destination_bridge.reset_out_TRELLIS_FF_Q:
      core.control.merge_timing_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q (merge_clock) feeds
      core.control.merge_timing_TRELLIS_FF_Q.CE outside that reset and 92 more loads
    FAIL: reset from ctrl_clock at core.control.timing_to_pix.destination_bridge.reset_out_TRELLIS_FF_Q:
      core.control.pix_latest_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q (pix_clock) feeds
      core.control.latest_written_TRELLIS_FF_Q.CE outside that reset and 142 more loads

It also failed ``merge_reset_seen`` in the control unit and the receiver's
token output buffer, two ``reset_sync`` instances set from another domain's
reset whose outputs are read as data.

Fix
---

* Each side of a FIFO or handshake is set and cleared asynchronously by its
  own reset alone. The other side learns of it through a ``reset_seen``
  level and a restart exchange, both through two-flop ``sync_bits``, and
  clears on its own clock (a960935, timing note, Synchronizers).
* ``merge_reset_seen`` is a two-flop ``sync_bits``, and the token output
  buffer takes the camera reset through one (6e50b80).

The unit testbenches now fail any port change between two edges of its own
clock outside its own reset. Every FIFO and handshake case fails that check
on the RTL of f1afbc4 and passes on a960935.

Results
-------

CI place and route of seed 1 (``make synth``, ``make pnr-ci``,
``make crossings-ci``):

.. list-table::
   :header-rows: 1

   * - Commit
     - LUT4
     - Flip-flops
     - Resets from another domain
     - Loads outside
     - Failing resets
     - Crossing check
   * - f1afbc4
     - 30,734
     - 45,073
     - 73
     - 9192
     - 26
     - FAIL
   * - 6e50b80
     - 31,528
     - 45,962
     - 12
     - 0
     - 0
     - PASS
   * - a960935
     - 31,307
     - 46,076
     - 8
     - 0
     - 0
     - PASS

The CI place and route is not timing driven, and only lists its misses.
On f1afbc4 it listed cam_clock[0..2], mem_clock and merge_clock (worst
merge_clock 63.79 MHz). On a960935 it listed all four cam_clock, mem_clock,
merge_clock (54.23 MHz), bit_clock (141.56 MHz) and ctrl_clock
(43.66 MHz). The worst paths run through the eye trainers, the lane frame
flags and the register file read mux with 7 to 8 ns routes, and none ends
in a FIFO or handshake, but the release runs that would judge timing were
not made.

Out-of-context timing, before (f1afbc4) and after (a960935), against a
200 MHz aim for mem_clk and cam_clk:

.. list-table::
   :header-rows: 1

   * - Unit and clock
     - Seed 1 before
     - Seed 1 after
     - Seed 2 before
     - Seed 2 after
   * - frame store, mem_clock
     - 220.0
     - 209.9
     - 213.5
     - 212.9
   * - frame store, merge_clock (120 MHz aim)
     - 188.5
     - 177.3
     - 171.2
     - 185.6
   * - HyperRAM controller alone, mem_clock
     - 206.5
     - 206.5
     - 214.4
     - 214.4
   * - link_receiver_core, cam_clock
     - 215.8
     - 219.6
     - 219.1
     - 210.4
   * - link_receiver_core, merge_clock (120 MHz aim)
     - 264.6
     - 306.4
     - 269.2
     - 270.1
   * - output_framer, merge_clock (120 MHz aim)
     - 157.2
     - 148.5
     - 151.9
     - 130.8

The frame store's mem_clock path on seed 1 after the fix runs from the
stream flags into the HyperRAM controller's phase select, and the framer's
merge_clock path on seed 2 through its row writer, so neither passes a FIFO
or handshake.

On a960935 the common unit cases pass 18 of 18, the shipping top-level
cases 25 of 25, the control, memory, receiver (14 of 14) and output unit
tests pass, both lints pass, and ``make test-flow``, ``make ram-pins`` and
``make geometry-loads`` pass. The FIFO and handshake testbenches now treat
a word that the far side takes before it can see a reset as at risk, which
the old testbenches did not allow after a reset of one or two edges. A phase
that resets one side again within twelve slow cycles failed four FIFO cases
on 05cf123, whose restart waited for the last exchange before closing the
far port.

Not run
-------

* The release place and route (``make release`` on four seeds), so the
  crossing and hold tables of the timing note still show 8b4f353.
* The four-state run, the netlist smoke test, coverage and the full-size
  runs.
* The update image beyond both lints.
* No test shows that a restart raised only after the last one has come
  back is needed. A variant that raised it at once passed every unit case,
  including cases that reset one side again within twelve slow cycles.
