Estimate error against roll-off
===============================

The integration notes gave the estimate's error at a roll-off of 0.1 as about
one symbol, and the default ``GUARD`` of 8 as enough from a roll-off of 0.15
up. We measured both with the model's own signal generator and search (the
ones the accuracy tests use), in ``model/accuracy.py``, with the model of
commit 5fc6906. Every search runs at the register defaults (256 trials centred
on the true eta, ``BLOCK_COUNT`` 1, ``MAX_BLOCKS`` 4, ``RATIO`` 1.5) and gets
four blocks. Each row of the table is 64 searches, the eight eta values of the
accuracy tests (-320.43 to 250.2 symbols) with eight seeds each. The seeds are
0 to 63 in every row, so rows differ only in roll-off, receiver and guard. The
receivers are the transmit filter alone without noise, and a matched receive
filter with white noise at 40 dB (the filter's shape, as in the score-profile
table) and at 10 dB. ``GUARD`` 9 was run at 0.1 only.

The error is ``|est_eta8 / 8 - eta|`` in symbols. A search has passed when
its last ratio test passed, and "blocks" is the mean number of blocks used.

.. code-block:: text

   $ python3 -m model.accuracy
   64 searches a row: 8 eta values from -320.43 to 250.2 symbols, seeds 0 to 63
   256 trials centred on eta, block count 1, MAX_BLOCKS 4, RATIO 1.5

   roll-off  filter   SNR    guard  largest  mean   > 1 symbol  passed  blocks
       0.10  none     -          8    0.975  0.294           0   64/64     1.00
       0.10  matched  40 dB      8    1.325  0.513           3   62/64     1.27
       0.10  matched  10 dB      8    1.820  0.666          13   63/64     1.14
       0.10  none     -          9    0.975  0.294           0   64/64     1.00
       0.10  matched  40 dB      9    1.945  0.660          14   64/64     1.00
       0.10  matched  10 dB      9    1.825  0.733          16   64/64     1.00
       0.15  none     -          8    0.475  0.111           0   64/64     1.00
       0.15  matched  40 dB      8    0.950  0.334           0   64/64     1.00
       0.15  matched  10 dB      8    1.025  0.318           1   64/64     1.00
       0.20  none     -          8    0.200  0.065           0   64/64     1.00
       0.20  matched  40 dB      8    0.575  0.151           0   64/64     1.00
       0.20  matched  10 dB      8    0.700  0.164           0   64/64     1.00
       0.30  none     -          8    0.100  0.048           0   64/64     1.00
       0.30  matched  40 dB      8    0.200  0.061           0   64/64     1.00
       0.30  matched  10 dB      8    0.325  0.076           0   64/64     1.00
       0.50  none     -          8    0.075  0.044           0   64/64     1.00
       0.50  matched  40 dB      8    0.075  0.045           0   64/64     1.00
       0.50  matched  10 dB      8    0.075  0.046           0   64/64     1.00

The run took 2 min 6 s on one core (94 s of user time), and two more runs
printed the same table. A separate pass over the same 1,152 searches counted
no wraps.

Roll-off 0.1
------------

One symbol holds only without a receive filter, where the largest error is
0.975 symbols and the mean 0.29. With the matched receive filter the largest
error is 1.3 to 1.9 symbols and the mean 0.5 to 0.7, and 3 to 16 of the 64
searches miss by more than a symbol. The error is also larger than one
eighth of a symbol well above 0.1. With the matched filter it reaches about
one symbol at 0.15 and 0.7 symbols at 0.2. One eighth holds at 0.3 without
noise (0.100) and at 0.5 with every receiver (0.075), as the accuracy tests
say.

Guard
-----

With ``GUARD`` 8 every search at 0.15 and above passes the ratio test on its
first block, with and without the receive filter. At 0.1 the transmit filter
alone also passes on the first block. With the matched filter at 0.1, searches
take 1.27 and 1.14 blocks on average with ``GUARD`` 8, and 2 and 1 of them run
to ``MAX_BLOCKS`` without passing. ``GUARD`` 9 passes all of them on the
first block, which agrees with the score-profile table.

The smaller guard cost no accuracy here. A search that passes on its first
block gives the same estimate at either guard, so the rows differ only in the
searches that took more blocks at ``GUARD`` 8. Those rescan a later block,
and at 40 dB they brought the largest error down from 1.945 to 1.325 symbols.

Not covered
-----------

This is the model only. The channel has dispersion, a random polarization
rotation and sampling delay, and white noise, but no laser phase noise,
frequency offset or polarization-mode dispersion. The transmit filter alone
was run without noise only, because the model adds the receive filter
whenever it adds noise. The largest error is the largest of 64 searches and
will grow with more seeds. Only ``MAX_BLOCKS`` 4 and a window centred on the
true eta were run. ``BLOCK_COUNT`` above 1 was not run, so whether more blocks
narrow the error is not tested here.
