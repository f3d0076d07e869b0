DRC windows of release 1.0's top over more draws
================================================

The sign-off DRC deck checks 311 of the top's 1,551 windows of 9.9 x 9.8 um in a run, drawn by a seed. Run record
012 gave 866 windows checked over six draws (the default and seeds 1 to 5) and 685 never drawn, and said that the 376
of those wholly over a ``hiz_tile`` copy hold the tile's stream-out, drawn at the tile level. That is not the whole
of it: a window over a tile copy also holds the top's M8 and M9 straps above the tile and the vias from them down to
the tile's M7 supply pins, which the tile's own draws never see. The windows over tile copies are therefore checked
only by the top's draws, which see the same strap and via pattern in every such window.

Draws
-----

Six more draws of the top ran on the GDS of release 1.0 rebuilt from committed files (commit 9cfe176; the top's
layout is unchanged since release commit b50b73b), each with the same command as the earlier ones::

    signoff run signoff/euphorbia_hiz.toml --only drc --seed N -j J --out build/drc-draws/euphorbia_hiz-seedN

Seeds 6, 7 and 8 ran side by side at ``-j 4`` (84 to 85 minutes each), then seeds 9, 10 and 11 at ``-j 3`` (105 to 107
minutes each), beside the release 1.1 runs. Every draw ended ``PASS drc`` with no judged marker. The count over all
twelve draws was written by ``scripts/drc_windows.py``::

    $PYTHON_EXE scripts/drc_windows.py build/signoff/euphorbia_hiz build/drc-draws/euphorbia_hiz-seed{1..11} \
      --def build/euphorbia_hiz/final/final.def --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef \
      $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef build/hiz_tile/views/hiz_tile.lef \
      --out build/drc-draws/euphorbia_hiz.txt

and runs/013-drc-windows-top.txt is that file, committed as written. The script now also gives, for each kind of
macro, the windows wholly over it and how many of them were drawn.

Result
------

Twelve draws checked 1,177 of the 1,551 windows (75.9%), against 866 (55.8%) after six. The six new draws added 65,
57, 59, 41, 45 and 44 windows not drawn before. Every draw passed: ``gds/wires`` and ``gds/cells`` found the GDS equal
to the database, and the deck's 258 rules left no judged marker.

=========================  ========  =====  ===========  ===========
windows wholly over        windows   drawn  never drawn  drawn after
                                            after 12     6 draws
=========================  ========  =====  ===========  ===========
a ``hiz_tile`` copy        648       424    224          272
a ``fakeram_256x128``      21        13     8            5
a ``fakeram7_256x32``      0         0      0            0
top logic and channels     882       740    142          589
all                        1,551     1,177  374          866
=========================  ========  =====  ===========  ===========

The windows over tile copies were drawn less often than the rest: 424 of 648 (65%) against 753 of 903 (83%). Those
drawn show the top's strap and via pattern over a tile copy passing the deck in 424 places.

What stays unchecked
--------------------

374 windows were never drawn and are listed by row and column in runs/013-drc-windows-top.txt: 224 wholly over a tile
copy, 8 wholly over a record SRAM and 142 over top logic, channels or macro edges. The 224 over tile copies hold the
same straps and vias as the 424 drawn ones, but they were not checked. The draws ran on release 1.0's top; release
1.1's top, which differs in eleven cells, was checked only by the default draw of its own whole run (runs/014).
