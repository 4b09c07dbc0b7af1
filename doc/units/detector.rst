Burst detector and multiplier array
===================================

The burst detector (``u_det``) looks for the training sequence and start flag of AIS bursts in one history channel and describes up to two of them for the demodulator. A pass starts with a rescan of the window of candidate starts, which gives one correlation metric per start and picks the candidates. An estimation step then finds each candidate's timing, frequency, polarity and antenna weights. The complex multiplier array (``u_cmul``) is shared by the detector, the demodulator and the canceller, and the detector uses it in both steps. The bit-true model of both units is ``model/detector.py``. The formats at their ports are those of the datapath formats page.

Multiplier array
----------------

The array holds four complex multipliers. Multiplier ``k`` takes ``in_a[24k+23:24k]`` and ``in_b[24k+23:24k]`` as ``{I, Q}``, 12 bits each, two's complement, and multiplies ``a`` by ``b``, or by the conjugate of ``b`` when ``in_conj_b`` is high. The exact 25-bit product appears on ``out_p[50k+49:50k]`` as ``{I, Q}``.

============  ===  ==================================================================
Port          Dir  Meaning
============  ===  ==================================================================
in_valid      in   operands present, at most one operation a cycle
in_conj_b     in   conjugate ``b``
in_a, in_b    in   four operand pairs
out_valid     out  ``in_valid`` delayed by ``CMUL_LATENCY`` (2) cycles
out_p         out  four products, valid in the cycle of ``out_valid``
============  ===  ==================================================================

Each multiplier forms three real products from pre-added operands, ``bI (aI + aQ)``, ``aI (bQ - bI)`` and ``aQ (bI + bQ)``, with the conjugate applied to ``bQ`` first. The operands are registered in the cycle of ``in_valid``. The pre-adds, the products and the final add and subtract follow in the next cycle, and ``out_p`` comes straight from the registers of the complex products. Register ``out_p`` before any further arithmetic. The difference ``bQ - bI`` has 14 bits, because a conjugated ``b`` of -2048 on both parts reaches 4096.

The three users drive zero on every input while idle and the core ORs them. Only ``out_valid`` is reset. The operand and product registers load every cycle, so they hold known values two cycles into any reset.

Rescan
------

The rescan reads the window's words in order, from ``win_first`` to ``win_first + win_count + 127`` modulo 2,048, one a cycle. A refused read (``hist_grant`` low) is offered again in the next cycle. Read data is taken on ``hist_rvalid``, so the history's read latency may be any fixed value.

For every sample ``n`` from the fifth word on, the array forms ``x_m(n) conj(x_m(n-4))`` for the four antennas, and the detector adds the four products into the one-symbol product ``D(n)``. Over one MSK symbol ``D`` turns by ``±π/2`` plus four times the frequency step. The sum over antennas comes before the quantization, so each antenna counts with its own power, as in maximum-ratio combining.

``D`` is quantized to a 3-bit soft value, its octant: the signs of I and Q and whether ``|I| > |Q|``. The magnitudes are compared in one's complement. The octant stands for the vector (3, 1) rotated into it, so each term of the correlation has parts of ±1 and ±3. The last 125 soft values are kept in a shift register of flops, which moves on each new ``D``.

The correlation of start ``s`` is

.. math::

   C(s) = \sum_{k=0}^{31} a_k \, v(D(s + 4 + 4k))

where ``a_k`` is the reference pattern and ``v`` the octant's vector. A level of -1 flips both signs. Each part of ``C`` follows from two popcounts, of the 32 sign bits and of the sign bits exclusive-ORed with the octant bits, so ``C_I`` and ``C_Q`` lie between -96 and 96. The metric is the larger magnitude plus half the smaller, 0 to 144.

The rescan makes one metric a cycle while reads are granted. A start is a peak when its metric is at least that of the start before it and greater than that of the start after it. The first and last start of the window are never peaks. A burst whose true start lies at the window's newest edge is found one pass later.

Candidate rule
--------------

Peaks are taken in start order. Each peak whose metric is at least ``threshold`` is looked up twice in the failure table, first with ``query_second`` low and in the next cycle with it high, which gives the flags "excluded alone" and "excluded as second". A peak is excluded alone when it failed alone before, and excluded as second when it failed in a pair (Pass sequencer and message FIFO, Failure table). The detector keeps the dominant peak (the strongest peak so far, excluded or not, above the threshold or not), a first candidate and a second candidate. The rule uses these constants.

===============  ======  =========================================================================
Constant         Value   Use
===============  ======  =========================================================================
GUARD            128     starts closer than this must pass the ratio test
ratio            7/8     the weaker metric times 8 must exceed the stronger times 7
sidelobe gap     7-41    distances within a sample of 8, 16, 24, 32 or 40
sidelobe ratio   15/16   the ratio test at a sidelobe gap, weaker times 16 above stronger times 15
off-pattern gap  42-127  distances 2 to 6 samples from a multiple of 8
far ratio        3/4     the ratio test at an off-pattern gap, weaker times 4 above stronger times 3
MIN_SEP          4       least distance between the two candidates
===============  ======  =========================================================================

A peak is clear of another when they are at least ``GUARD`` apart or pass the ratio test. At a sidelobe gap the ratio test takes 15/16 in place of 7/8, and at an off-pattern gap it takes 3/4. Two peaks are compatible when they are at least ``MIN_SEP`` apart, clear of each other, and not at a sidelobe gap when either of them is excluded alone. A peak that failed alone at a sidelobe gap of another is taken to be that peak's sidelobe, which failed while the burst was entering the window, so the two are never paired. Two real bursts at a sidelobe gap of each other, the earlier of which failed alone, therefore get no joint attempt. Their training sequences overlap almost whole, and the pair is decoded only when the later burst decodes alone.

The rule does not check that the two candidates overlap in time. Bursts carry 0 to 192 payload bits, so a pair can hold a burst that ended before the other starts. Such a pair is tried once. When it fails, the first candidate is excluded as second and is tried alone in a later pass.

For each peak the detector does the following.

#. When the peak is stronger than the dominant peak, it becomes the dominant peak, and the candidates that are not clear of it are dropped as its sidelobes. When the first candidate is dropped and the second is kept, the second becomes the first if it was not excluded alone.
#. The peak is eligible when it is at or above the threshold and clear of the dominant peak.
#. An eligible peak that is not excluded alone and is stronger than the first candidate becomes the first candidate. The new second candidate is the stronger of the old first candidate, if it is not excluded as second, and the old second candidate, among those that are compatible with it, or none.
#. Otherwise, an eligible peak that is not excluded as second, is compatible with the first candidate (or there is none) and is stronger than the second candidate becomes the second candidate.

At the end of the window the first candidate, if any, is candidate 0 and the second, if any, is candidate 1. A second candidate without a first is dropped, and so is the second candidate of a first candidate that is excluded as second, which is then tried alone.

The dominant-peak test removes the sidelobes of the training sequence. The pattern repeats negated after two symbols, so sidelobes lie 8, 16, 24, 32 and 40 samples from the main peak, up to 0.81 of it in the model's runs at 3 dB and more. Below about 0 dB noise lifts a sidelobe past 7/8, as in the unit bench's case ``sidelobe_dropped`` (77 against 83, 16 samples early), and the workload's ASM 1 burst has one at 78 against 89, 24 samples early. Such a sidelobe, tried with the real burst, made the pair fail and excluded the real burst. The sidelobe ratio of 15/16 drops both. Two real bursts at a sidelobe gap within 7/8 but not 15/16 give one candidate, and the weaker one is found after the stronger is cancelled. Because the dominant peak is kept even when it is excluded, a strong burst that failed does not put its sidelobes forward as new candidates.

Beyond 41 samples the pattern still repeats at multiples of 8 samples, and a weak burst's sidelobe 48 samples late reaches 68 against 83 in the unit bench's case ``sidelobe_dropped``, so the ratio there stays 7/8. Between these repeats the ratio test holds back little more than the correlation of a burst's own data, and at such an off-pattern gap it takes 3/4. A burst that starts about 100 samples after an earlier one of higher metric must be a candidate while the earlier one is in the window, because the earlier one seldom decodes alone and the pair is decoded jointly or through the later burst's cancellation. In the collision probe's draws 0 and 14 at seed 3000 (``python3 model/pair_trace.py --set collision --random 16 --seed 3000 --only 0 14``) the later burst reaches 69 against 81 at 99 samples and 67 against 77 at 101 samples, both below 7/8. A later burst within a sample of 96 or 104 samples behind still needs 7/8. Over 360 single bursts at amplitudes 4 to 30 (``python3 tests/units/detector/stats.py``), three gave a peak at an off-pattern gap at or above 64 and within 3/4 of the main peak, and none within 7/8. Such a peak can become a candidate and fail once.

At the window's newest edge the dominant-peak test cannot see a main peak that lies just beyond the window, so the sidelobes 8 to 24 samples before it become candidates while the burst enters the window. In the workload every burst gives one to three such candidates, and each fails once and takes a failure entry. Because they failed alone at a sidelobe gap of the burst's peak, none of them is paired with the burst when it enters. Metrics for about 41 starts beyond the window, used only by the dominant-peak test, would save these passes and entries. A sidelobe within 15/16 of its main peak that has not failed can still become the second candidate of its own burst. When that pair fails, the burst is tried alone in a later pass.

Resolution
~~~~~~~~~~

Two bursts become two candidates when both peaks are above the threshold, at least four samples apart, and either at least 128 samples apart or within 7/8 in metric (15/16 at a sidelobe gap, 3/4 at an off-pattern gap). Two bursts one sample apart merge into one peak and give one candidate, at either start. When that candidate fails, the failure entry covers both starts, so the pair is decoded only if the stronger burst decodes alone and the weaker one is found after the cancellation.

The octant quantization hands the correlation to the stronger of two overlapping bursts. A weaker burst in the data of a stronger one reaches the threshold only near equal power. In the model's runs, two bursts of equal power 150 to 499 samples apart gave both candidates in 8 of 20 cases. Otherwise the weaker burst is found on the residual after the canceller has subtracted the stronger one.

The bench's workload has such a pair on ASM 1, two bursts of equal amplitude 100 samples apart. Under the earlier burst the later one reaches a metric of only 48, and data and noise peaks within 200 samples of it reach 47 to 50, so no lower threshold would single it out. The detector gives the earlier burst alone. It decodes alone, and the later burst is found and decoded on the residual in a later pass. Both messages therefore carry ``joint`` 0, while the bench expects them to have been demodulated together. The receiver does not meet that expectation.

Estimation
----------

Each candidate takes a differential pass, an angle step, a polarity step and a weight pass. Candidate 0 is estimated first.

The differential pass reads the 131 words from ``s - 1`` to ``s + 129``. Each one-symbol product ``D(n)``, shifted right by 4, is added with the level's sign into one of three accumulators, one for each timing offset ``δ`` of -1, 0 and 1 (``n = s + δ + 4 + 4k``). In the same pass the detector adds the sign products ``sign(x(n)) conj(sign(x(n-1)))``, halved and summed over antennas, into ``S+`` or ``S-`` by the level of the symbol that holds the step from ``n - 1`` to ``n``.

A vectoring CORDIC of 14 steps takes the three accumulators in the order 0, -1, 1, each shifted right by 2. The offset with the greatest magnitude wins, and a later one must be strictly greater. Its angle ``ψ`` is the phase of ``j e^{jθ}``, where ``θ`` is the phase turn per symbol.

A one-symbol product cannot tell a level pattern from its negation with the frequency moved by a quarter of the symbol rate. The one-sample products can. Under the pattern's own polarity ``S+`` leads ``S-`` by about π/4, and under the negated pattern it lags. The array forms ``S+ conj(S-)``, and a negative imaginary part gives polarity 1. The frequency word is then

.. math::

   f = (\psi - 16384 + 32768 \cdot polarity) \;\mathrm{mod}\; 65536, \text{ taken as signed and shifted right by 2}

so the detector covers offsets of ``±4,800 Hz``.

The weight pass needs the frequency, so it reads the history a second time. It reads the 32 words of the first eight symbols from the fine start ``s' = s + δ``. The reference phase starts at 0 and steps by ``f + 4096 a'_k`` per sample, where ``a'`` is the pattern with the polarity applied. The phase, rounded to 256 points a turn, selects cosine and sine times 512 from a table of the first octant. The array forms ``y_m conj(r)`` for the four antennas, and each part, shifted right by 4, is added into the antenna's accumulator, which starts at 48. The weight is the accumulator shifted right by 6 and saturated to 12 bits. The start value 48 holds the rounding constant 32 and 16 for the bias of the 32 truncations.

Eight symbols are enough for the weights, and they fit the pass budget. Over the whole pattern the residual frequency error turns the reference against the signal, and a burst that overlaps the candidate leaks in for longer. The table gives the correlation of the estimated with the true weights in the model's runs, as mean and least value over 16 bursts.

=================================================  ==============  ==============
Burst                                              8 symbols       32 symbols
=================================================  ==============  ==============
about 3 dB per sample and antenna                  0.992, 0.982    0.998, 0.994
about -2 dB                                        0.988, 0.975    0.979, 0.836
16 dB, with an earlier burst of equal power        0.956, 0.874    0.866, 0.376
=================================================  ==============  ==============

Fixed point
~~~~~~~~~~~

==========================  ===================================================================
Quantity                    Rule
==========================  ===================================================================
``D``                       19 bits, exact sum of four 17-bit products
soft value                  3 bits, sign of I, sign of Q, ``|I| > |Q|`` in one's complement
correlation                 8 bits a part, metric 8 bits, output as the low byte of 16
timing accumulators         20 bits, sum of ``±(D >> 4)``
``S+``, ``S-``              11 bits a part
CORDIC                      20-bit x and y, 16-bit angle, steps 8192, 4836, 2555, 1297, 651,
                            326, 163, 81, 41, 20, 10, 5, 3, 1
reference                   cosine and sine times 512, rounded, 33 entries each
weight accumulators         20 bits, start 48, sum of ``product >> 4`` over 32 samples
weights                     accumulator ``>> 6``, saturated, 4 fractional bits
==========================  ===================================================================

All shifts are arithmetic and round toward minus infinity.

Ports and handshake
-------------------

=======================  ===  =========================================================
Port                     Dir  Meaning
=======================  ===  =========================================================
start                    in   one-cycle pulse, accepted while idle
chan, win_first,         in   channel and window, taken at ``start``
win_count
threshold                in   metric threshold, read during the rescan
query_valid              out  failure-table lookup of ``query_start``
query_second             out  the lookup is for a second candidate
query_excluded           in   answer, in the same cycle
hist_*                   out  history reads, zero while idle
cmul_*                   out  array operands, zero while idle
done                     out  one-cycle pulse at the end of the pass
cand_*                   out  results, from ``done`` until the next ``start``
=======================  ===  =========================================================

``cand_valid[1]`` is set only with ``cand_valid[0]``. Candidate 0's results are copied into flops of the soft-value window, masked by ``cand_valid[0]``. Candidate 1 is the last one estimated, so its results are shown straight from the estimator's registers, masked by ``cand_valid[1]``. Both hold while the detector's clock is stopped, as long as the clock runs in the cycle of ``done``. The fields of either candidate read as zero while it is not valid, so candidate 0's fields are zero from reset, from every ``start`` and after a pass without candidates.

Shared flops
~~~~~~~~~~~~

The soft-value window (375 flops) is used only during the rescan, and the line of the last four words (256 flops) only during the rescan and the differential pass. In the other steps their flops hold the estimator's registers, so these registers have no flops of their own. The window shifts only on a new ``D`` in the rescan and the line only on a word received in the rescan or the differential pass. In every other cycle each shared field loads its own next value and the remaining flops hold.

===========  ===============================================================================  =====
Flops        Fields in the other steps                                                        Bits
===========  ===============================================================================  =====
window       four weight accumulators, I and Q (the timing accumulators are the first three)  160
window       ``S+`` and ``S-``, I and Q                                                       44
window       candidate 0's start, frequency, polarity, weights and metric                     132
line         CORDIC x, y and angle, the best magnitude, angle and offset                      94
line         polarity and reference phase                                                     17
===========  ===============================================================================  =====

The rescan rewrites all 125 soft values before the first correlation, so whatever the estimator left in the window is never used. The line is refilled at the start of each pass over the history before its lags are read.

``DET_THRESHOLD`` resets to 64. On noise alone the model gives 0.05 peaks at or above 60 per 1,024 starts, and none at 64 in 38,000 starts. A burst at about 3 dB signal-to-noise ratio per sample and antenna gives a metric of 83 to 98, and one at about -2 dB gives 57 to 86.

Cycles
------

The unit bench measures these counts for a window of 1,017 starts, the plan's first window, which is longer than the 961 of the corrected one. A refused read adds one cycle.

===================================  ==============  ======
Step                                 History reads   Cycles
===================================  ==============  ======
Rescan, start to last candidate      1,145           1,155
Estimation of one candidate          163             227
Estimation of two candidates         326             454
===================================  ==============  ======

Of the 227 cycles of one candidate, 48 are the three CORDIC runs and about 16 are pipeline latency.

Size
----

The first synthesis for area, with no clock, gives the following counts. With a 10 ns clock at the slow corner both units meet timing by the estimate of the synthesis, with about 3 ns to spare. The sidelobe ratio adds about 260 cells to the detector and no register, and its latest path is still the weight accumulator's.

=========================  ===========  =============  ==========
Unit                       Plan, cells  Cells          Registers
=========================  ===========  =============  ==========
Burst detector             4,500        10,359         1,557
Complex multiplier array   3,000        8,948          602
=========================  ===========  =============  ==========

In the detector the soft-value window and correlation take about 2,400 cells, the CORDIC 1,200, the accumulators 900, the candidate rule 1,060 (260 of them for the sidelobe ratio), the four-word delay line 600, the antenna sum 470 and candidate 0's output registers 400. The array's twelve 12-by-13 products take about 8,000 cells, nearly three times the plan's figure for the whole array.

Sharing the window's and the line's flops with the estimator, summing ``D`` and counting the soft-value bits without their own registers, and keeping one copy of each peak's fields for both lookups leave the detector with 9,768 cells and 1,015 registers, 146,664 um2 with every flop counted as its scan twin, against 183,416 um2 before (synthesis with units kept apart, at the revision that introduced them).

Verification
------------

Run the unit bench with ``python3 tests/units/detector/run.py``. It builds ``tb_detector`` with Verilator for read latencies 2 and 3 and with Icarus Verilog for one four-state case, renders histories from the AIS burst generator, and checks every candidate field against the model. It also checks that the shared buses are zero while the detector is idle, that the lookups match the model's, and, in the four-state case, that no output bit is unknown in any cycle after reset. In every cycle of every case, ``cand_valid[1]`` must not be set without ``cand_valid[0]``, and the fields of each candidate must read zero while it is not valid. Cases with a single burst also check the estimates against the generated burst: start within one sample, frequency within 150 Hz, the right polarity and a weight correlation of at least 0.9. A check fails when the bench does not build, crashes or gives no result.

================================  ===============================================================
Case                              Checks
================================  ===============================================================
single                            one candidate, estimates
single, negative polarity         -3.9 kHz, read latency 3, 20% of reads refused
weak burst                        amplitude 6 at noise power 20
noise only                        no candidate
collided, 300 samples apart       equal power, both candidates and their estimates
collided, one sample apart        one candidate
window wraps                      window across index 0
sidelobe dropped                  a sidelobe 16 samples early at 77 against 83, one candidate
first excluded, pair tried        the strongest peak failed alone, so it is the second candidate
failed both ways excluded         the same peak failed alone and in a pair, so only the other is left
pair failure tried alone          the strongest peak failed in a pair, so it is the only candidate
pair failure not second           a weaker peak that failed in a pair is not the second of a stronger one
later under failed first          a burst 100 samples after one that failed alone, at 72 against 88, is candidate 0
sidelobe failed alone             a sidelobe 24 samples early at 70 against 72 failed alone, one candidate
clipped, weights saturate         a clipped burst whose weights reach both limits of 12 bits
four state                        one burst under Icarus Verilog, outputs known after reset
short window                      20 starts, 30% of reads refused
windows of 0, 1 and 2 starts      128 to 130 reads, no peak, no candidate, and the pass ends
random 0 to 23                    busy windows at thresholds 36 to 52 with random failures alone, in a pair or both
two passes                        the collided pair run twice, so that the second pass starts with two valid candidates
================================  ===============================================================

``DET_RANDOM`` sets the number of random windows (24 by default), and ``DET_CASES`` runs only the named cases. A run with 150 passed as well. With ``DET_COVERAGE=1`` in the environment the Verilator builds record line and toggle coverage in each case's folder under ``build/det/cases``. The suite covers every line of ``burst_detector.sv`` except the default of the cosine table, which no index reaches.

The peak's fields are loaded only with a peak and serve both of its lookups, which is correct only because no peak follows another in the next cycle. ``tests/formal/detector_peaks.sby`` proves this by induction from the first reset. Run it with ``make formal`` from the repository root, which runs every proof of ``tests/formal``. With the peak test relaxed to accept an equal following metric, the induction step finds a counterexample and the proof does not pass.

``python3 tests/units/detector/stats.py`` prints the detection figures on this page from the model.
