Full-size runs
==============

``make full`` was run on a clean clone of the release commit 6945adc with an
empty HOME. It writes the vectors of the four full-size cases with the model
and runs them side by side in Verilator, one core each
(``tb/top/run.sh --jobs 4``, one thread). The figures below come from the
MEASURE lines of the testbench and ``flow/full_report.py``; the report is
``report_6945adc.txt`` beside this note, as ``flow/full_report.py`` printed
it. All four cases passed and the target exited 0 after 225 minutes. Output frames 0 to 2 of every camera
are gray or rejoining by the camera state rules, frame 3 is the first merged
frame (rejoining status) and frame 4 the first live one.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - Result
   * - top_full
     - 4
     - 33 of 33 checks; every camera 3848 of 3848 expected lines matched;
       30.0000 frames per second on every output; lag 5.918 to 6.140 lines
       over the 960 merged lines of each camera; worst SOF skew 0 over 12
       frames; 132.9 ms simulated in 7142 s
   * - full_tolerance (sensors at +1000, -1000, +1000 and -1000 ppm)
     - 4
     - 33 of 33 checks; every camera 3848 of 3848 lines matched, no row
       dropped at either end of the tolerance; 30.0000 frames per second; lag
       6.010 to 6.967 lines on the fast sensors and 5.044 to 6.005 lines on
       the slow ones; SOF skew 0
   * - full_restart (camera 2 stopped in the vertical blanking after frame
       0, camera 1 in the active rows of frame 1)
     - 5
     - 33 of 33 checks; every camera 4810 of 4810 lines matched. Cameras 1 and
       2 merge again at frame 4 (rejoining status), cameras 0 and 3 are live
       at frame 4, as the model predicts; 30.0000 frames per second; lag
       5.862 to 6.031 lines; SOF skew 0 over 15 frames; 166.2 ms simulated in
       9489 s
   * - full_stops (camera 2 stopped in the blanking of frame 2, camera 1 in
       the active rows of frame 3)
     - 7
     - 33 of 33 checks; every camera 6734 of 6734 lines matched, through
       both losses and both rejoins as the model predicts; 30.0000 frames per
       second; lag 5.871 to 6.015 lines; SOF skew 0 over 21 frames; 232.9 ms
       simulated in 13,385 s (3.7 hours)

The lag is now taken on every line of a frame whose header names a live
exposure, including the first merged frame after a start or a rejoin, which
carries the rejoining status, so the four-frame runs give it too. Over the
four cases it lies between 5.044 and 6.967 lines. Against the window of 3.032 to 10.017 lines of the output
line buffer, the sensors at the tolerance (full_tolerance) leave 2.01 lines
below and 3.05 lines above, and all of it is far inside the 32-line limit.
The lag drifts by 0.96 lines over a frame at 1000 ppm, as a line in a
thousand would predict.

Memory traffic per camera, from full_restart: a merging camera (cameras 0
and 3 in frame 3) moved 166.85 MB/s, with CS# low for 63.0 % of the frame
and at most 65.7 % of an active line, against the 210 MB/s usable at
150 MHz. A camera that only stores moves 56.0 MB/s (21.2 % of the frame).
These figures include the training dummy reads. The four-frame runs measure
memory on frames 0 to 2 only, where no camera merges yet.

A simulated millisecond took 0.90 to 0.95 minutes of one core.

Earlier runs
------------

The same cases were run on 5039ad7 before the lane and FIFO changes of
8b4f353 (``report_5039ad7_top_full_full_tolerance.txt``,
``report_5039ad7_full_restart.txt``). They matched every line as well. Their
report ends with a FAIL for each camera of the four-frame runs, because the
testbench then took the lag only on live lines and found none; full_stops
was stopped unfinished in frame 5.
