r25: DRC draws on release 2.2.1's rebuilt GDS
=============================================

On main at 0fcfce6, with ``build/`` linked to an empty folder, ``make eco
THREADS=8`` rebuilt release 2.2 from its own commit (``release 2.2: final
DEF matches its recorded SHA-256 6e89fb8e39aeab1c...``) and the ECO on it.
The ECO's final DEF and GDS have the SHA-256 ``696588409f907fdb...`` and
``86c4082c4d2c63b8...``, as in r23 and r24.

30 draws of the sign-off's DRC deck ran on that GDS: ``signoff run
signoff/lahr_orb_1200_eco.toml --only drc --out
build/signoff/eco_drc_seedN`` without ``--seed`` (folder ``seed1``) and with
``--seed N`` for N from 2 to 30, on 7 or 8 threads, two at a time. Each
ended ``SIGNOFF PARTIAL`` with its drc check passing (3 of 3 items, 200 to
about 220 s, 47 windows, no marker beyond the stock rules). The draws of
r24 and of r23's working build are not among them, since their folders
were lost with the machine that held them.

``runs/drc_windows.py --def build/eco/final/lahr_orb.def --gds
build/eco/final/lahr_orb.gds --touched build/eco/def_diff.json`` over the
30 drc folders exited 1, since touched windows stay unchecked. Its summary
(the per-window lines left out):

.. code-block:: text

   GDS 86c4082c4d2c63b84fd7fc66d78402dcecfa01b9df65981f2bc1534162cb982b (--gds build/eco/final/lahr_orb.gds)
   die 288.36 x 73.71 um in 29 x 8 = 232 windows; 191 drawn over 30 runs of this GDS (82%)
   unchecked windows: 41
     row 0 (y 0.00 to 9.21 um): c0r0 c28r0
     row 1 (y 9.21 to 18.43 um): c27r1 c28r1
     row 2 (y 18.43 to 27.64 um): c2r2
     row 3 (y 27.64 to 36.85 um): c9r3 c11r3 c14r3 c16r3 c21r3 c24r3 c26r3 c27r3 c28r3
     row 4 (y 36.85 to 46.07 um): c1r4 c2r4 c4r4 c7r4 c9r4 c16r4 c19r4 c21r4 c24r4 c28r4
     row 5 (y 46.07 to 55.28 um): c0r5 c1r5 c2r5 c19r5 c24r5 c26r5 c27r5 c28r5
     row 6 (y 55.28 to 64.50 um): c1r6 c24r6 c26r6 c27r6 c28r6
     row 7 (y 64.50 to 73.71 um): c0r7 c2r7 c27r7 c28r7
   touched windows: 44, checked 39, unchecked 5
   FAIL 5 touched windows are unchecked: c0r7 c1r4 c1r5 c1r6 c2r2

Of the 44 windows that the ECO's wiring touches, 39 were drawn and 5 were
not: ``c0r7``, ``c1r4``, ``c1r5``, ``c1r6`` and ``c2r2``. These 5 are
unchecked by DRC. ``c1r7``, unchecked after r24's 18 draws, was drawn here.
