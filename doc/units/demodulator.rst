Demodulator, frame decoders and canceller
=========================================

The demodulator (``u_dem``) decides the channel levels of up to two users at once on a 16-state joint trellis. It streams each user's levels to that user's frame decoder (``u_dec0``, ``u_dec1``) and keeps them for the canceller (``u_canc``). The canceller then rebuilds every burst whose CRC is good and subtracts it from the history. The bit-true model of all three units is ``model/demod.py``. The formats at their ports are those of the datapath formats page.

Joint trellis
-------------

Each user has four states, the quadrant ``q`` of its MSK phase at the start of the symbol that holds the step's sample. A joint state is ``s = qA + 4 qB``. A level ``a`` moves a user from ``q`` to ``q + a``, so every joint state has four predecessors, one for each pair of levels.

One trellis step uses one history word, at index ``n = origin + 4k + 2`` for step ``k``. The origin is the earlier of the two starts. For user ``U`` with offset ``e`` from the origin, the step lies in symbol ``j = floor((4k + 2 - e) / 4)`` at sample ``i = (2 - e) mod 4`` of the symbol. A user is active while ``0 <= j < 256``. Outside that span its weight is zero, which is exactly what a user outside its burst must have. One user alone is the same trellis with the other user never active. The number of steps is the last active step of either user plus one, at most 512 for starts up to 1,024 samples apart.

The branch from quadrant ``p`` with level ``a`` sees the user at phase index ``idx = 4p + a i + r`` in units of π/8, where ``r`` is the user's tracked phase ``θ`` rounded to π/8 (see Phase tracking). The branch metric of a pair of branches is

.. math::

   BM = \mathrm{Re}(e^{-j\,idx_A \pi/8} z_A) + \mathrm{Re}(e^{-j\,idx_B \pi/8} z_B) - \mathrm{Re}(e^{-j(idx_A - idx_B)\pi/8} \rho)

Here ``z_U`` is the user's spatially combined sample, the sum over antennas of the sample times the conjugate weight, and ``ρ`` is the sum over antennas of ``hB conj(hA)``. This is the Euclidean distance of the two-user reference to the word, with the terms that do not depend on the levels left out and the sign turned, so the trellis keeps the largest metric.

The first 32 symbols of a user (training and start flag) are known. During them the branch of the other level is disabled, and the user's part of every branch metric uses its known quadrant. All four quadrants of that user then carry the same metric, and the first free step chooses among them.

Only the two quadrants whose parity matches the symbol count can be reached from the start state, so four of the 16 joint states are live at any step. The other twelve run the same recursion on hypotheses that no path from the start can reach. Only the live states keep survivors. The unreachable states cost about three quarters of the compare-select array and its branch metrics, as the plan sizes the array for 16 states.

Phase tracking
--------------

The detector's frequency word is good to about 150 Hz, and a residual of only 10 units (6 Hz) already turns a 1,000-sample burst by more than the 45 degrees that separate the two levels at the trellis sample. Each user therefore carries a second-order phase loop. Its phase ``θ`` starts at ``f i + 2048`` (the 2,048 rounds to π/8) and its step ``Δ`` at ``4f``. Both advance once a step from the user's first symbol on.

The loop's error ``e`` is the quadrature projection of ``z_U`` at a reference point, 9 bits signed. On a known symbol the point is the known branch ``4q + a i + r``. Otherwise it is the nearest of the eight points ``4p + a i + r``. For each level ``a`` the decoder takes the projections ``X`` at ``a i + r`` and ``Y`` a quarter turn later, keeps the larger by ones' complement magnitude and takes the projection a quarter turn past that point, which is ``Y``, ``-X``, ``-Y`` or ``X``. The level whose magnitude is strictly larger wins, else ``a = +1``. A user that is not active has ``e = 0``.

The error of step ``k`` is formed with the user's projections, taken a cycle later and applied at the end of step ``k + 1``, so it first turns the branches of step ``k + 2``.

While both users are active, the other user leaks into ``z_U`` through ``ρ``, and the nearest point of ``z_U`` alone no longer marks the user's phase. At a step where both users are active, each user on a free symbol therefore takes its error from the joint trellis. The best of the four live states after the step and its last branch give the branch indices ``idx_A`` and ``idx_B`` (a forced user uses its known quadrant). The errors are

.. math::

   e_A = \mathrm{Re}(e^{-j(idx_A + 4)\pi/8} z_A) - c, \quad
   e_B = \mathrm{Re}(e^{-j(idx_B + 4)\pi/8} z_B) + c, \quad
   c = \mathrm{Re}(e^{-j(idx_A - idx_B + 4)\pi/8} \rho)

They are the derivatives of the branch metric in each user's phase, so the other user's part is removed. The best state is known only a cycle after the step's metrics, too late for step ``k + 1``. A copy of the step's terms is kept through its compare-select, and the joint error of step ``k`` is applied at the end of step ``k + 2`` with the gains of a free symbol, in place of the error of step ``k + 1``. At the other steps, including the first two after both users became active, the user's own error applies as above.

==========================  =======================  ==========================
Update at each step         known symbol             free symbol
==========================  =======================  ==========================
``θ`` (16 bits, modulo)     ``θ + Δ + 32 e``         ``θ + Δ + 16 e``
``Δ`` (16 bits, modulo)     ``Δ + 2 e``              ``Δ + e``
==========================  =======================  ==========================

The loop also sums, over the 256 steps at which a user is active, how far it turned the phase beyond the frequency word: ``Δ - 4f`` taken as a signed 16-bit value plus the error term of ``θ``, in a 25-bit register. The user's tracked frequency word on ``track_freq`` (user ``u`` at ``[16u+15:16u]``) is ``f`` plus that sum shifted right by 10, the mean over the 1,024 samples of its symbols. It holds from ``done`` until the next ``start``. The canceller rebuilds the burst with it, and the sequencer reports it in the message, because the detector's estimate is biased by any burst that overlaps the training sequence. On single bursts of the bench's workload the mean is within one unit of the sent frequency, where the final ``Δ / 4`` is up to 6 units off and the detector's estimate up to 50, or 400 under an overlapping burst.

The higher gain over the 32 known symbols pulls in the detector's frequency error before the first free symbol, and a burst of the bench's workload still decodes with its frequency word 300 units (175 Hz) off either way. On a known symbol a user keeps the error at its known point, also while the other user is active.

Fixed point
-----------

=========================  ===========================================================================
Quantity                   Rule
=========================  ===========================================================================
energies ``E_A``, ``E_B``  sum over antennas of ``h conj(h)``, 27 bits, formed on the multiplier array
scale ``t``                index of the highest set bit of ``E_A | E_B``, at least 9
``z_U``                    sum of the four 25-bit products, shifted right by ``t - 9``, saturated to 8 bits
``ρ``                      sum of ``hB conj(hA)``, shifted right by ``t - 5``, saturated to 8 bits
projections                ``(x_I C_k + x_Q S_k) >> 8`` with ``C = 256, 237, 181, 98, 0, -98, -181, -237``
                           and ``S = 0, 98, 181, 237, 256, 237, 181, 98``, negated for ``k`` of 8 to 15
joint errors ``e_A, e_B``  9 bits, at most 181 + 66 because ``|ρ|`` stays below ``2^(t+1)``
path metrics               12 bits, modulo, compared by the sign of the 12-bit difference
=========================  ===========================================================================

The scale puts the stronger user's combined signal at 32 to 64, so the largest branch metric stays below 450 and the spread of the path metrics below half the modulo range. A weaker user more than about 6 dB below the stronger one loses precision against that scale. It is decoded on the residual after the stronger one is cancelled.

Compare-select takes the candidate that is at least every enabled candidate after it and greater than every enabled one before it, with the six comparisons in parallel. The first such candidate is taken, and the first enabled one when none qualifies.

Survivors and level output
--------------------------

Each of the four live states keeps the last 16 levels of both users (register exchange). The live states of a step are the quadrants ``2c + parity`` of each user, so slot ``c = 2 c_B + c_A`` holds the survivor of one live state. Every predecessor of a live state was live at the step before, so the four slots never need the other twelve states. The survivors are extended one cycle after the metrics, from the four choices of the live states.

After each step the best of the four live states is found, and its oldest level pair is the decision for the step 15 steps back. After the last step the remaining 15 levels of the final best state follow, one pair a cycle. ``level_valid`` is set for a user only at steps where it is active, so each frame decoder sees exactly symbols 0 to 255 of its user in order. A valid user always gets all 256 levels. They are shifted into a 256-bit register per user from the top, so level ``j`` ends at bit ``u*512 + j`` of ``sym_levels``, and ``sym_count`` holds the count. Bits 256 to 511 of each user are constant zero. While the demodulator runs, the stored levels are not yet in place, so read them only after ``done``.

Pipeline and cycles
-------------------

``start`` loads nothing. The user inputs must stay stable until ``done``, which is a one-cycle pulse after the last level. Setup issues three products to the array (the two energies and ``ρ``), scales and projects ``ρ``, and clears the metrics, about 10 cycles. A step then reads one word and sends it to the array twice (user A, then user B). Each user's sum is scaled and projected onto the eight directions. Only the four projections whose parity matches the user's phase index at the next stage are registered, because the terms and the phase error use no others.

From these the term stage keeps, for each user and level ``a``, the two projections at ``b`` and ``b + 4`` with ``b = a i + r``, and the quarter turn of ``b``. The term at index ``4p + a i + r`` for a predecessor quadrant ``p`` is one of the two or its negative, picked by ``p`` plus that quarter turn. A forced user uses its known quadrant for every ``p``. The cross term of each pair of levels is kept as the place of ``b`` among the eight projections of ``ρ``, with ``b`` the index difference without the quadrants, and a quarter turn. The compare-select adds a path metric and the three terms of its branch in one sum, negating the cross term past half a turn by inverting it and carrying one in. The three terms and the carry always fit 11 bits, so the sum equals that of an 11-bit branch metric.

With ``ACS_COUNT`` 8 the compare-select handles the eight states of even ``qB`` in the first cycle after the terms and those of odd ``qB`` in the second. Every state comes from states of the other parity of ``qB``, so a half is written into the bank of eight metrics that held the half it came from, and the two banks swap halves at every step. State ``qA + 4 qB`` is in bank ``qB[0]`` exclusive-or the swap flag, at place ``qA + 4 (qB[1] ^ qB[0])``. With 16 it handles all states in the second cycle. The survivors follow a cycle after the last metrics, while both banks still hold the step, and the levels a cycle later. A step takes two cycles at 8 and 16 alike, and both counts finish in the same cycle. Only 8 and 16 are supported. A read is issued at most every other cycle and is retried while ``hist_grant`` is low. Data is taken on ``hist_rvalid``.

================================================  =======  ================
Case                                              Steps    Cycles to done
================================================  =======  ================
one burst                                         256      548
two bursts 1 to 6 samples apart                   256-257  548-566
two bursts 280 samples apart                      326      723
two bursts 1,000 samples apart                    506      1,080
two bursts 1,024 samples apart                    512      1,060
canceller, one burst of 944 words                 944      1,896
================================================  =======  ================

The counts hold for ``ACS_COUNT`` 16 and 8 with a read latency of 2 or 3 and no refusal, within a cycle. The demodulator reads one word a step, half the reads the pass schedule allows. Bursts more than about 330 samples apart exceed the 700 cycles that the pass schedule gives demodulation.

Collisions
----------

The table gives how many users one joint attempt decodes on two 168-bit bursts whose starts are 96 to 104 or 276 to 284 samples apart. The amplitudes are 700 to 1,100 lane LSBs at the reset gain shift (22 to 34 history LSBs), within 0 to 3 dB of each other unless stated, with noise of 1 history LSB per component. Each antenna gain has a magnitude of 0.4 to 1.0 and any phase, independent between the bursts or with the later burst's gains correlated with the first's at 0.6 to 0.9. The figures are the bit-true model's, from ``python3 pair_probe.py --demod detector --seed 4000 --draws 64 --jobs 4`` in ``model/`` (``--rho 0.6 0.9`` for correlated gains, ``--ratio 6 6 --draws 16`` for 6 dB) and the same with ``--demod true``. With ``detector`` each burst takes the detector's estimate at its true start, and with ``true`` the sent frequency and gains.

==========================  ===========  =====================  =====================  ====================
Gains, power ratio          Separation   Users, detector's      Pairs, detector's      Users, sent
                                         estimates              estimates              parameters
==========================  ===========  =====================  =====================  ====================
independent, 0 to 3 dB      about 100    32 of 64 (50 %)        8 of 32                64 of 64 (100 %)
independent, 0 to 3 dB      about 280    37 of 64 (58 %)        10 of 32               56 of 64 (88 %)
correlated, 0 to 3 dB       about 100    16 of 64 (25 %)        4 of 32                58 of 64 (91 %)
correlated, 0 to 3 dB       about 280    20 of 64 (31 %)        5 of 32                37 of 64 (58 %)
independent, 6 dB           about 100    8 of 16                0 of 8                 15 of 16
independent, 6 dB           about 280    9 of 16                2 of 8                 9 of 16
==========================  ===========  =====================  =====================  ====================

The estimates limit the collisions that are resolved. Under the other burst the detector's frequency is commonly 100 to 1,000 units off and its weights lean towards the other burst's gains, and the joint attempt decodes half to two thirds of the users that it decodes with the sent parameters. Both users stay active to symbol 255, although a burst with a 168-bit payload ends near its symbol 229, so for the last symbols the trellis and the joint error still allow for a burst that has ended. With correlated gains 280 samples apart and the sent parameters (``python3 pair_probe.py --demod true --rho 0.6 0.9 --seed 3000 --draws 64``), 13 of the 25 later users that fail have their first level error at their symbols 156 to 165, where the earlier burst ends. Whether a pair reaches a joint attempt at all depends on the detector's candidates and the pass sequencer's failure table. In ``python3 pair_probe.py --set collision --draws 16 --random 16 --seed 4000`` (the whole receiver, one clean burst on each other channel after the pair) both bursts are reported in 14 of 16 draws, four of them jointly, and at seed 3000 in 12 of 16, two jointly. Of the four draws lost at seed 3000, the later burst stays below the threshold under the earlier one in three (metric 40 to 61 at its start, ``python3 pair_trace.py --set collision --random 16 --seed 3000``), and in the fourth the earlier burst's frequency estimate under the later one is 630 units off, so the joint attempt fails and each burst fails alone.

Size
----

A synthesis at 10 ns with the slow-corner library (1.08 V, 125 C) gives these counts. The first design, before the shared terms, is given for comparison.

=====================  ===============  ==========  ===============  ===========
Unit                   Cells            Registers   First design     Budget
=====================  ===============  ==========  ===============  ===========
``joint_demod``, 16    21,351           2,281       33,273           6,000
``joint_demod``, 8     19,603           2,142       26,001 (area)
``frame_decoder``      1,071            272         1,540            400
=====================  ===============  ==========  ===============  ===========

The phase loops add about 1,000 cells and 100 registers, which the count at ``ACS_COUNT`` 8 includes. The count at 16 was taken before them. The joint phase error is in neither count: 144 registers (the copy of a step's terms, 103, the two steps' errors and their flags, 40, and the step parity), a pick among the kept terms and two 9-bit adders. In release 1.2's layout (run 19) the demodulator holds 284,062 um2 of cells with scan twins, 31,456 um2 more than in release 1.1's (run 18): 9,135 um2 of flops and 16,145 um2 of read logic of the kept terms, the rest adders, buffers and other logic (Release 1.2 area by unit). Its path runs from the detector's candidate select (``u_det.cand_sel``) through the branch metrics and the best-state compare to ``u_dem.joint_error``, and is that layout's worst setup path, +0.078 ns at the slow corner in sign-off.

Both units meet the clock. In the demodulator the path-metric update (metric, add, six comparisons, select) arrives at 7.9 ns, and so does the branch metric (flags, term pick, three-way add). The survivor update takes 2.5 ns, and the term stage 6.7 ns from the user inputs. The compare-select is one cycle by the plan, so its 7.9 ns stays as it is. The frame decoder's longest path, from ``clear``, arrives at 5.5 ns.

The demodulator is still more than three times its budget, and ``ACS_COUNT`` 8 is the smaller by about 2,800 cells at the same speed. Removing the cross terms altogether saves about 3,000 cells and the stored levels about 1,200. The rest is the 16-state compare-select array of about 370 cells a unit, the 32 three-way branch adders, and about 2,300 registers, of which 704 hold branch metrics at ``ACS_COUNT`` 16 and 512 the stored levels.

The frame decoder writes each payload bit at the place given by its count, and only the ones, because every place is written once after a clear. A shift register would put the first bit at the top only after a final shift by the unknown length, which costs about 2,100 more cells as a barrel shifter and too many cycles when done serially. Its 192 payload registers and two gates each set a floor of about 600 cells, so the budget of 400 cannot be met with this output.

Frame decoder
-------------

The decoder takes one level a cycle at most. The first level sets the reference. Every later level gives a bit, 1 when the level is unchanged (NRZI, Recommendation ITU-R M.1371, Annex 2, section 2.6). The decoder hunts ``01111110`` in the bits. After it, a 0 that follows five 1s is dropped, and six 1s end the frame. The data bits pass a 6-bit delay, so that the head of the end flag never reaches the FCS, and then a 16-bit window, so that the bits leaving it are the payload.

The FCS is that of ISO/IEC 13239 (Information technology, High-level data link control procedures), section 4.2.5.2, as M.1371 Annex 2, section 3.2.2.6 uses it. The register starts at 0xFFFF and runs reflected with the polynomial x^16 + x^12 + x^5 + 1 (0x8408) over the data and FCS bits in air order. A frame is good when the register ends at 0xF0B8. The check value of the ASCII string ``123456789`` is 0x906E.

=================  ====================================================================================
Output             Content, valid once ``done`` is set and until ``clear``
=================  ====================================================================================
``done``           the end flag was found
``crc_ok``         the FCS residue is 0xF0B8, at least 16 data bits arrived, and the payload is at most 192 bits
``payload``        payload bits in air order, the first in bit 191, unused bits 0
``payload_len``    payload length in bits
``crc``            the received FCS, its first bit on the air in bit 0
``end_symbol``     symbol index of the last bit of the end flag, counted from the first training symbol
=================  ====================================================================================

``done`` is a level. It stays set, and the decoder takes no further level, until ``clear``. A stream without an end flag never sets ``done``.

Canceller
---------

The canceller (``u_canc``) rebuilds each user in ``user_mask`` from its decided levels and subtracts it from the history of channel ``chan``. It covers symbols -8 to ``E + 3`` of the user, where ``E`` is the frame decoder's ``end_symbol``, so history indices ``s - 32`` to ``s + 4E + 15`` for a user starting at ``s``. The eight symbols before the training cover the ramp-up, which is sent at the level before the first training level, and the symbols after ``E`` repeat level ``E``. The bit-true model is ``cancel_span`` and ``cancel`` in ``model/demod.py``.

At every index the user's phase is ``θ + 128 φ`` in units of 2π/65536. The frequency phase ``θ`` steps by the frequency word ``f``. The modulation phase ``φ``, 9 bits in units of π/256, steps by the levels of the seven samples from three before to three after the index, weighted by 1, 3, 7, 10, 7, 3 and 1 (a level of +1 counts +1, of -1 counts -1). Their sum of 32 is one level's π/8, so between transitions the phase is that of MSK, and around a transition it follows a Gaussian frequency pulse close to the transmitter's GMSK with BT 0.4. This takes the residual of a lone burst from about -14 dB to about -20 dB. A sample before the start takes the level opposite to level 0, and one past ``E`` takes level ``E``. Both phases restart 32 samples before the start at ``θ = -32 f`` and ``φ = 0``. The phase rounded to a 64th of a turn selects a phasor from a table of cos and sin of 2π i/64 at amplitude 1,024. The phasor is scaled by ``a/16`` (each part times ``a``, shifted right by 4) and the reference of antenna ``m`` is the weight ``h_m`` times the scaled phasor. The canceller adds both users' products, adds 8,192, shifts right by 14 into history LSBs, subtracts the result from the history word and saturates each part to 8 bits.

The amplitude ``a = min(16, r + 40, 4E + 16 - r)`` for the sample ``r`` from the start ramps the rebuilt burst at both edges. It rises from 8 over the first eight samples of the span and falls to 1 over its last fifteen. The channelizer spreads the first and the last sample of a real burst over about 25 history samples, and a rebuilt burst that starts and stops at full amplitude leaves a residual there as strong as a burst 8 dB down.

The weights follow each burst while it is cancelled, because weights measured on eight training symbols and a tracked frequency a few units off leave a residual that grows along the burst. Each weight is held with four more fraction bits, and the multiplier takes it shifted right by 4. At every sample of a user at full amplitude, each of its antenna weights steps by twice the residual written back times the conjugate of the phasor's quadrant, which is ``±1 ± j`` from the signs of the table's cos and sin. This is an LMS step of about 1/100. The step of word ``n`` reaches the products of word ``n + 2`` and every later word, and the weights saturate at 16 bits. The weights start from ``user_weight`` at every ``start``.

==========================================  ==================================  ==============================================
Mask                                        First index                         Words
==========================================  ==================================  ==============================================
one user                                    ``s - 32``                          ``4E + 48``
both users, ``g = s_B - s_A`` (signed)      ``s_A + min(0, g) - 32``            ``max(4E_A, g + 4E_B) - min(0, g) + 48``
==========================================  ==================================  ==============================================

Here ``g`` is the 11-bit difference of the starts taken as signed. A user adds nothing to the words of the span outside its own indices, and those words are written back unchanged.

================================  =====================================================================
Input                             Use
================================  =====================================================================
``user_mask``                     users to cancel, never zero
``user_start``                    start of each user
``user_freq``                     the demodulator's ``track_freq``, the tracked frequency word of each user
``user_weight``                   antenna weights, the ``a`` operands of the multiplier array
``sym_levels``                    decided levels, symbols 0 to 255 of each user
``end_symbol``                    the frame decoders' ``end_symbol``, ``[10u+9:10u]`` for user ``u``
``user_polarity``, ``sym_count``  not used, because the levels carry the polarity and ``E`` the length
================================  =====================================================================

The inputs must stay stable from ``start`` to ``done``. Every word takes one read and one write on the history port, and the multiplier array computes its reference in two issues. Each issue carries antennas ``m`` and ``m + 1`` of both users on the four multipliers, so the two users' products of an antenna leave the array together. A word's first issue (antennas 0 and 1) follows the cycle that grants the previous word's read, and its products are rounded into 10-bit references. Its second issue (antennas 2 and 3) is made as its own read is granted, and its products land with the returned word and go into the subtraction unregistered, rounded by the same adders but not cut to 10 bits. The canceller therefore relies on the history's read latency equalling the array's latency of two cycles. A word's weight step is applied in the first issue of the word two later, and is passed straight to the multipliers there. That issue always follows the second issue of the word in between, so refusals never change which steps a word sees. The canceller takes the returned word on ``hist_rvalid``, subtracts the references and keeps the result in one of two result registers until its write is granted. Writes take the port before reads, and a read is made only while both result registers are empty. A request refused any number of times therefore delays the stream but never loses a word. ``done`` is a one-cycle pulse after the last write, and the history and multiplier outputs are zero outside ``start`` to ``done``.

Without refusals the canceller takes ``2W + 8`` cycles from ``start`` to ``done`` for a span of ``W`` words, and a refused request costs one or two cycles.

==================================  =======  ================
Case                                Words    Cycles to done
==================================  =======  ================
one burst, ``E = 226``              952      1,912
two bursts 1 sample apart           957      1,922
two bursts 131 samples apart        1,083    2,174
two bursts 280 samples apart        1,232    2,472
two bursts 1,000 samples apart      1,968    3,944
==================================  =======  ================

The sequencer sizes the cancellation as 17/8 cycles a word plus 64, over a span that begins four samples before the start instead of 32. That estimate still covers ``2W + 8`` for the canceller's longer span, as 28 more words cost 56 cycles. Cancelling both of two bursts 1,000 samples apart takes more than the 2,300 cycles that the pass schedule plans, and the sequencer cancels both users only when they fit in what is left of the pass.

A burst that starts one sample after a stronger one and lies 8 dB below it, as the workload's AIS 2 pair (amplitudes 150 and 60 at the lanes, -600 and +500 Hz), is decoded on the residual. The detector gives one candidate, and the stronger burst decodes. Its weights come from eight training symbols that also hold the weaker burst's training sequence one sample later, and its tracked frequency is 14 units off. With fixed weights and a rebuilt burst at full amplitude up to its last sample, the weaker burst was left with two level errors in its end flag, where the stronger burst ends, and its CRC failed. With the tapered edges and the weight steps the model decodes it, and so does the RTL in ``+test=workload``. Each change alone leaves it undecoded. The step of 1/100 was chosen over 1/50, which also decodes the pair but loses two of the three overlapping AIS 1 bursts of the power case.

The stronger burst of that pair decodes alone only narrowly. With the other channels' bursts left out of the stimulus, it ends with one level error near symbol 204 and fails, and its failure entry then hides the weaker burst one sample away as well.

A synthesis at 10 ns gives 4,478 cells, 410 of them registers, against 1,200 planned, and meets the clock with 1.0 ns to spare. The smoothed phase, which selects the level three samples ahead and keeps six more, adds about 330 cells to the first design's 4,146. Selecting each user's level from its 256 in ``sym_levels`` takes about 900 cells. The phasor table takes about 280, the four rounding adders about 330, and the eight subtractors with saturation about 200. The two result registers, the references and the phasors hold 280 of the registers. Levels handed over serially, or kept in a shift register by the demodulator, would remove most of the level selection. With the tapered edges and the weight steps the canceller takes 10,158 cells in ``make unit-counts`` (commit 2bfee5f), 660 of them registers. The 256 weight bits with their saturating adders, the four taper products and the four-operand sums of the second issue make most of the growth.

``test_canceller.py`` builds ``canceller_tb.sv`` with the multiplier array and a behavioural history that returns reads two cycles after the grant and refuses requests at random. It runs the nine scenarios of the demodulator bench and four more (equal starts, a span across index 0, a burst at the end of the history and two users with half the requests refused), with the mask of both users and with the two single masks in turn on the same history, at 0 to 50 percent refusals. Every read address and every written word must equal the model's, ``done`` must last one cycle, the shared outputs must be zero outside ``start`` to ``done``, and a run without refusals must take ``2W + 8`` cycles.

Verification
------------

``tests/units/demod`` holds the unit benches. ``test_frame_decoder.py`` checks ten level streams, and that ``crc_ok`` and ``end_symbol`` stay zero until ``done``. ``test_joint_demod.py [ACS_COUNT...]`` runs twelve synthetic scenarios from the shared AIS burst generator at both counts. The tenth, two bursts 1,024 samples apart, is the longest pair of 512 steps and must take 1,060 cycles to ``done`` with a read latency of 2 and no refusal. It compares every step's 16 path metrics, every level and the stored levels with the model, checks that ``done`` lasts one cycle, and decodes both users through two frame decoders. Every user must then give the CRC that the scenario expects. All users must decode except in the scenario with a weaker user 6 dB down and 57 samples apart, which leaves that user with four level errors and a bad CRC, as the model predicts. The last two scenarios are pairs within 1 dB, 100 and 280 samples apart, whose users decode only with the joint phase error. The canceller's residual power is checked in the model only.
