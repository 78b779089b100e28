LVS wells of the top
====================

The sign-off command's lvs check of ``bd_eval`` failed its wells item on every run up to release 1.0. This record
gives the row that stood for it, where the untapped n-wells lie, the cause in the design, the fix, and the item before
and after.

The row
-------

Up to release 1.0, ``signoff/pending`` held this row, which listed the item as a fault of the command::

    bd_eval:lvs:wells   tool: 1,664 n-wells "reach no tap" along one vertical line at lane 2's centre
    (x = 453.06 um), inside a lane that the same check says it traces to its pins and does not check inside;
    the same GDS cell passes at lanes 0, 1 and 3 and in the lane's own run, and its rows are continuous with
    taps 14 to 18 um apart across that line; make check-lane-gds stands in

The row misread the item. Its line prints the first five places only, all at x = 453.06 and 453.087 um, then "and
1659 more"; the rest were never read, and nothing showed that lanes 0, 1 and 3 passed.

Before
------

The layout of commit 28a53d8 (the flow of release 1.0), rebuilt from its floorplan to GDS with that commit's
configuration, and ``signoff run signoff/bd_eval.toml --only lvs -j 4`` with its own ``--out``::

    OPEN  lvs          6 of 7 items passed, 476 s
            fail wells: 1664 n-wells reach no tap (fill every row): 453.06,87.75 um, 453.06,86.67 um,
            453.06,85.59 um, 453.087,83.97 um, 453.087,82.89 um and 1659 more
            note: traced to their pins, and not checked inside: qr_lane

Where the untapped n-wells lie
------------------------------

``scripts/well_taps.py`` merged the well layer (1/0) of the merged GDS over the whole hierarchy and counted the
merged n-wells that touched no instance of the named tap cells, in each placement of ``qr_lane`` and outside them. It
was a diagnosis for this record, not a check of the sign-off, and it did not follow the command's own rule for what
one n-well is, so its total differs from the command's. The outputs below are kept as the diagnosis of that time. The
script is no longer in the repository: with the command's wells item passing (see "After"), the item itself answers
the question, and the script was removed after release 1.1. On the GDS of the layout above, with the tap cell that the
top's DEF places::

    $ $PYTHON_EXE scripts/well_taps.py build/bd_eval/final.gds --taps TAPCELL_ASAP7_75t_L
    tap cells: TAPCELL_ASAP7_75t_L 3994
    n-wells: 2832, untapped: 1932
    lane at x 2.160 to 104.706 um (from the west, 0): 483 untapped
    lane at x 113.346 to 215.892 um (from the west, 1): 483 untapped
    lane at x 401.814 to 504.360 um (from the west, 2): 483 untapped
    lane at x 513.000 to 615.546 um (from the west, 3): 483 untapped
    outside the lanes: 0 untapped

Every lane holds the same number, and none lies outside the lanes: lane 2 is not special. The untapped n-wells are the
lanes' own rows, one row high, 17.93, 27.32 and 27.38 um long between the register files and 101.47 um across the
full lane width.

Cause
-----

The top's rows held ``TAPCELL_ASAP7_75t_L``, because the top's first threshold flavour is LVT and the platform names
its tap cell after the first flavour. The lane's rows hold ``TAPCELL_ASAP7_75t_R``, as the lane's first flavour is
RVT. The wells item counts as taps the tap cells that the checked level's own DEF places, so at the top the lanes' own
taps did not count, and a lane's n-well reached a tap only where it merged with a well of the top's rows. Counted with
both tap cells, no n-well of the same GDS is left without a tap::

    $ $PYTHON_EXE scripts/well_taps.py build/bd_eval/final.gds --taps 'TAPCELL_ASAP7_75t_[LR]'
    tap cells: TAPCELL_ASAP7_75t_L 3994, TAPCELL_ASAP7_75t_R 10176
    n-wells: 2832, untapped: 0

Fix
---

Both levels now use one tap cell: the top's configuration names ``TAPCELL_ASAP7_75t_R`` (``TAP_CELL_NAME`` in
``flow/bd_eval/config.mk``, commit 11ac7cb). The top was rebuilt from its floorplan to GDS (2 min 25 s on 6 threads;
the same 3,994 taps and endcaps), and the lane is unchanged.

After
-----

``signoff run signoff/bd_eval.toml --only lvs -j 4`` with its own ``--out``, on the rebuilt top::

    PASS  lvs          7 of 7 items passed, 515 s
            note: traced to their pins, and not checked inside: qr_lane
            note: nothing fails under the pending row bd_eval:lvs:wells in signoff 1.6d: remove the row if its fault
            is mended

and the diagnosis on the same GDS::

    $ $PYTHON_EXE scripts/well_taps.py build/bd_eval/final.gds --taps TAPCELL_ASAP7_75t_R
    tap cells: TAPCELL_ASAP7_75t_R 14170
    n-wells: 2832, untapped: 0

The ``bd_eval:lvs:wells`` row was then removed. The command's lvs item holds every placed cell, the lane included, to
its own layout, so the lane GDS check that stood in beside the row (``make check-lane-gds``), its refusal target and
its cases were removed with it. The whole sign-off of ``make signoff`` from a clean checkout of 630a9bb
repeated the item: lvs PASS, 7 of 7 items, 847 s. So did that of bc94b82, release 1.1 (``doc/releases.rst``), with
the same final DEF: 7 of 7 items, 369 s.
