Speed grade g15 in the reference model
======================================

The speed grade g15 runs clk_dac_a at 1.50 GHz (666.67 ps) in place of 1.35 GHz, with clk_dac_b at 1.08 GHz,
clk_host at 1.40 GHz, clk_rx at 1.25 GHz and the RTL and register map of the release. Two things in the model
depend on the lane clock: the loop's bandwidth in hertz, and the number of lane cycles in the FIFO pointer round
trip that bounds the fill at which a build-out is taken. The model now takes the grade (``GRADES`` in
``model/params.py``, ``--grade`` in ``model.analysis``, ``model.pullin`` and ``model.buildout``), and the release
stays the default.

Every run below was made on commit a056c15 or on the same model files before they were committed, on a machine
that ran other jobs at the same time (load average 16 to 44 on 15 cores), with at most six processes of its own.

Loop gains
----------

The loop is a discrete system clocked once an interval of 1,024 lane cycles. The same register values at 1.5 GHz
give the same loop 1.5 / 1.35 = 1.111 times faster in hertz, so the released full-rate rows miss their targets by
11%, and the 10 Hz row leaves the 1 to 10 Hz range. The peaking is unchanged. The fix is a full-rate table designed
at 1.5 GHz by the same search as the release's, written by
``python3 -m model.analysis --grade g15 --write doc/gain_table_g15.rst``. The reduced-rate rows come out equal to
the release's, because clk_dac_b is unchanged, and the command fails where they differ.

.. code-block:: text

   released rows at the clocks of g15:
     full      1 Hz: bandwidth  1.111 Hz, peaking 0.0900 dB  out of limits
     full     10 Hz: bandwidth 11.111 Hz, peaking 0.0900 dB  out of limits
   full     10  0x05C586  0x0AD223  50566   5 53795  10  10.000  0.0900   4.57

.. list-table::
   :header-rows: 1

   * - Full-rate row (Hz)
     - Released GAIN_P, GAIN_I
     - Released at 1.5 GHz (Hz, dB)
     - g15 GAIN_P, GAIN_I
     - g15 at 1.5 GHz (Hz, dB)
   * - 1
     - 0x08AF95, 0x10A60D
     - 1.111, 0.090
     - 0x089E07, 0x108681
     - 1.000, 0.090
   * - 2
     - 0x07AF95, 0x0EA60D
     - 2.222, 0.090
     - 0x079E06, 0x0E8680
     - 2.000, 0.090
   * - 5
     - 0x06DB79, 0x0B81B9
     - 5.556, 0.090
     - 0x06C587, 0x0CD226
     - 5.000, 0.090
   * - 10
     - 0x05DB78, 0x0981B7
     - 11.111, 0.090
     - 0x05C586, 0x0AD223
     - 10.000, 0.090

The damping is 4.57 in every row, as in the release. The widest loop at 1.5 GHz (P mantissa 65535 at shift 0) is
414.3 Hz, and with the gain scaling as printed in the specification it is 0.00633 Hz.

The tables are designed at the reset step of 0.9, and the loop gain is proportional to the nominal step. With
g15's full-rate nominal step at its limit of 0.9332194 (below), the grade's rows give 1.036, 2.073, 5.182 and
10.365 Hz with 0.087 dB of peaking. That is within the tests' 5% tolerance, but the 10 Hz row is then above
10 Hz. The released rows behave alike (the reduced-rate 10 Hz row gives 11.10 Hz at the largest step). This is
left open.

Pull-in
-------

``make model-pullin-g15`` (``python3 -m model.pullin --grade g15 --jobs 4``) runs the bit-exact update-level
pull-in of the release with the grade's rows: the receiver 100 ppm above or below the nominal step, the loop closed
from update 1, until lock has held for 64 updates and 1,024 more steps have been averaged. Every case locked, E
never saturated, no phase change wrapped (no cycle slip) and the final Q is within one of the 429,497 that 100 ppm
needs. The four reduced-rate lines equal those of the release run of ``python3 -m model.pullin`` to the character.

.. code-block:: text

   full      1 Hz  +100 ppm: lock at update 263362632 (179.79 s), ran 263363720 updates (179.79 s), max |E| 666853 samples, Q 429497 (needed 429497), error +0.00000 ppm, skipped 48.0%
   full     10 Hz  -100 ppm: lock at update 21803940 (14.88 s), ran 21805028 updates (14.89 s), max |E| 66689 samples, Q -429496 (needed -429497), error -0.00002 ppm, skipped 57.2%

.. list-table::
   :header-rows: 1

   * - Case
     - Release, full rate at 1.35 GHz
     - g15, full rate at 1.5 GHz
   * - 1 Hz, lock at (s of loop time), +100 / -100 ppm
     - 178.37 / 178.40
     - 179.79 / 179.82
   * - 1 Hz, peak abs(E) (samples)
     - 600,181 / 600,178
     - 666,853 / 666,850
   * - 10 Hz, lock at (s of loop time)
     - 14.74 / 14.74
     - 14.88 / 14.88
   * - 10 Hz, peak abs(E) (samples)
     - 60,021 / 60,020
     - 66,689 / 66,689
   * - final Q, frequency error
     - 429,497 / -429,496, at most 0.00002 ppm
     - 429,497 / -429,496, at most 0.00002 ppm
   * - wall time
     - 8 min 3 s on 2 processes, 3 min 25 s on 4
     - 5 min 55 s, and 2 min 45 s at a056c15 with the same lines, on 4 processes

The peak error in samples is 1.111 times the release's, because the same offset in ppm at the same bandwidth in
hertz accumulates over as many seconds at a higher sample rate. The update-level pull-in uses the lane clock only
to convert updates to seconds, so the released gains at 1.5 GHz would lock after the same updates as the release's
full-rate cases, in 0.9 times the seconds (not run, it follows from the model). Pull-in therefore cannot show the
wrong bandwidth, and the bandwidth test does.

Build-out depth
---------------

While the host writes whenever ``host_ready`` allows, the largest fill that arms a take is 125 - m, with m the NCO
carries in n = ceil(5 T_host / T_lane) + 4 lane cycles (specification, section Phase build-out, subsection Largest
depth while running). At 666.67 ps, 5 x 714.28 / 666.67 = 5.357, so n = 10 at full rate where the release has 9.
``python3 -m model.buildout --grade g15`` counts the carries from the step word over every accumulator value. A
window of fewest carries at fewer than one accumulator value in 2^24 is left out of the table value and shown
beside it, as the specification's table does at the largest step. The release's two columns come out as printed
in the specification.

.. list-table::
   :header-rows: 1

   * - Step s (S)
     - Full rate, release (n = 9)
     - Full rate, g15 (n = 10)
     - Reduced rate, both (n = 8)
   * - 0.5 to 0.55
     - 120
     - 120
     - 120
   * - 0.6 (0x9999999A)
     - 120
     - 119
     - 120
   * - 0.75
     - 119
     - 118
     - 119
   * - 0.9 (0xE6666666, reset value)
     - 117
     - 116, or 117 at 2^-30 of phases
     - 118
   * - 0.99
     - 117
     - 116
     - 118
   * - S = 2^32 - 1 (largest)
     - 116
     - 115, or 116 at 2.3 x 10^-9 of phases
     - 117

Step 0.9 lies on a boundary of the g15 column, because 10 s is 9. The reset value 0xE6666666 is 4 / 2^32 short of
it, so 10 cycles carry 8 times from 128 of the 2^37 accumulator values, once in 2^30 cycles (0.72 s). Any step in
force below that value, as the loop makes with a negative correction, raises the fill to 117 more often: at
-0.01 ppm at 9.2 x 10^-8 of phases, at -1 ppm at 9 x 10^-6. A step in force at or above 0xE6666667 gives 116 at
every phase. So BO_DEPTH 116 is taken at step 0.9 whatever the loop does, and 117 may or may not be.

The rows at 0.99 and at the largest step are the bound only. Above the step limit a lane at full rate reads faster
than the host writes, the fill falls to zero, and the host-side limit that the bound assumes is never reached.
Within the step limit the g15 full-rate column is 116 at every step from 0.9 up.

Step limit
----------

The host gives 32 samples a lane each clk_host cycle, 44.8 GSa/s at 1.4 GHz. A lane reads 32 s samples each lane
cycle, 48 s GSa/s at 1.5 GHz, so the step in force must stay at or below 1.4 / 1.5 = 0.93333 (S at most
0xEEEEEEEE). The loop's largest correction, Q = 2^19, sets the step in force to S + (S x 2^19 >>> 32), 122.07 ppm
above the nominal step. The largest nominal step that keeps it within the host is S = 0xEEE777B3, 0.9332194.

.. code-block:: text

   g15 full rate: host 44.80 GSa/s a lane, lane 48.00 GSa/s at step 1, step limit 0xEEE777B3 = 0.9332194
     S 0xEEE777B3 (0.9332194): corrected 0xEEEEEEEE, reads -0.000233 ppm against the host
     S 0xEEE777B4 (0.9332194): corrected 0xEEEEEEEF, reads +0.000017 ppm against the host
     S 0xEEE78184 (0.9332200): corrected 0xEEEEF8C0, reads +0.626913 ppm against the host

The figure 0.93322 is the limit rounded up. Its own step word, 0xEEE78184, reads 0.63 ppm more than the host gives
at the largest correction, so the limit for software is the word 0xEEE777B3. The limit takes clk_host and
clk_dac_a at exactly their nominal frequencies, and any frequency error between the two takes from it. At the
release's 1.35 GHz the lane never outruns the host (43.2 GSa/s at step 1), so the release has no such limit.

Checks
------

``make model-test`` gave 50 passed in 56.6 s, and 58.3 s at a056c15 (41 passed before, unchanged, and 9 new in ``test_grade.py``). The
released gain table regenerates byte for byte, and the output of ``python3 -m model.analysis`` and of
``python3 -m model.pullin`` equals that of commit a7a3417 to the character.

Each new test was seen to fail on a bad input, in a copy of the model:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - clk_dac_a of g15 at 1.35 GHz
     - 6 of 8 tests failed (the pull-in test was not run), among them the released rows at 1.5 GHz, the table file,
       n = 9 against 10, the depth column and the step limit
   * - n = floor instead of ceil in the round trip
     - 3 failed: n, the release's columns against the specification and the g15 column
   * - released full-rate rows written to ``doc/gain_table_g15.rst``
     - the file test failed
   * - the 10 Hz pull-in at 1.5 GHz with P 256 times weaker
     - ``failures()`` gave "no lock" at +100 and -100 ppm within 30 s of loop time

Not run or unchecked:

* No testbench or netlist run at 1.5 GHz was made here. The depth column is derived from the specification's bound,
  and no two-clock model of the pointer crossing checks n = 10.
* The pull-in runs at the nominal step 0.9 only, not at the step limit, and with no build-out or rate switch.
* The bandwidth at nominal steps other than 0.9 is not held by any test.
