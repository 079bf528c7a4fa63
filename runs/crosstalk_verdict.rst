Crosstalk verdict
=================

``make crosstalk`` ends with ``crosstalk-verdict``. It reads the timing-window
table (every level, mode and check, with the port credit) and the control-net
noise screen, and fails on any negative slack with timing windows and on any
control net over its noise margin, unless ``signoff/pending`` lists the miss
under its own key: ``crosstalk_windows_tile``, ``crosstalk_windows_top``,
``crosstalk_windows_flat``, ``crosstalk_noise_tile`` and
``crosstalk_noise_top``, with ``_ctx8`` added for the derivative. A listed
miss is printed as open. A missing table, or a run missing from it, fails
whatever the list holds. ``make crosstalk-verdict-bad`` runs it on
hand-written tables in ``tests/cases/crosstalk/verdict``.

Release 1.4's layouts
---------------------

The base design was rebuilt from ``302d179``, whose flow is that of
release 1.4's run (``2c39b63``), and ``make crosstalk`` ran whole on it. It
gave release 1.4's figures. The verdict was then run with a copy of
``signoff/pending`` without the ``crosstalk_windows_*`` rows
(``make crosstalk-verdict XTALK_PENDING=FILE``), and failed:

.. code-block:: text

   FAIL crosstalk_windows_top: func setup -36.4 ps (97), not in FILE
   FAIL crosstalk_windows_flat: func setup -36.4 ps (97), not in FILE
   timing windows, worst slack: tile +12.0 ps, top -36.4 ps, flat -36.4 ps
   control net noise, nets over their margin: tile 0 of 533, top 0 of 825
   crosstalk verdict: fail, 2 misses not excused (crosstalk_windows_flat, crosstalk_windows_top), 0 open

With the rows in place it passed and printed the misses as open:

.. code-block:: text

   open crosstalk_windows_top: func setup -36.4 ps (97), listed in signoff/pending
   open crosstalk_windows_flat: func setup -36.4 ps (97), listed in signoff/pending
   timing windows, worst slack: tile +12.0 ps, top -36.4 ps, flat -36.4 ps
   control net noise, nets over their margin: tile 0 of 533, top 0 of 825
   crosstalk verdict: pass, 2 open (crosstalk_windows_flat, crosstalk_windows_top)

The derivative's ``make crosstalk`` was not run on its rebuilt release 1.4
layouts, so its verdict was not seen there.
