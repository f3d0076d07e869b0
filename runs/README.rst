Runs
====

Every layout run that decided something has a record in this folder. The table gives the furthest stage that each
run reached and its figures at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold.
Area is the standard-cell area of the stage, without fill, and for the top its own cells only. A dash means the
stage was not reached or the figure was not taken. Sign-off rows give the sign-off command's figures, with hold at
its worst corner and the DRC count of its deck; routed rows give the flow's own final timing and router checks.

=====  ==============  ============  =========  =========  ==========  ========  =========  ===========  ===========================
run    level           stage         WNS (ps)   TNS (ps)   hold (ps)   overflow  DRC        area (um2)   record
=====  ==============  ============  =========  =========  ==========  ========  =========  ===========  ===========================
001    hiz_tile        synthesis     --         --         --          --        --         7,407        001-first-synthesis.rst
001    euphorbia_hiz   synthesis     --         --         --          --        --         --           001-first-synthesis.rst
002    hiz_tile        synthesis     --         --         --          --        --         5,642        001-first-synthesis.rst
003    hiz_tile        placement     +19.5      0          --          --        --         6,554        003-first-placement.rst
003    euphorbia_hiz   placement     +11.9      0          --          --        --         --           003-first-placement.rst
004    hiz_tile        sign-off      +18.8      0          -55.9       0         0          6,908        004-first-signoff-tile.rst
005    euphorbia_hiz   sign-off      -16.0      -404       -418.9      0         11,165     4,091        005-first-signoff-top.rst
006    hiz_tile        routed        +5.4       0          +8.2        0         0          --           006-timing-closure.rst
006    euphorbia_hiz   routed        +10.4      0          +12.4       0         0          --           006-timing-closure.rst
007    both            grid          --         --         --          --        --         --           007-power-grid.rst
008    hiz_tile        sign-off      +9.4       0          +8.1        0         0          6,694        008-full-signoff.rst
008    euphorbia_hiz   sign-off      met        0          met         --        2,095      --           008-full-signoff.rst
009    hiz_tile        sign-off      +9.4       0          +8.1        0         0          6,752        009-clean-signoff.rst
009    euphorbia_hiz   sign-off      +30.9      0          +4.4        0         0          3,946        009-clean-signoff.rst
010    hiz_tile        global route  -15.5      -136       +7.4        1         --         --           010-outline.rst
010    hiz_tile        sign-off      +10.2      0          +8.0        1         0          6,727        010-outline.rst
010A   euphorbia_hiz   global route  -35.2      -640       +9.0        --        --         --           010-outline.rst
010B   euphorbia_hiz   routed        +6.1       0          +12.8       18        0          --           010-outline.rst
010B   euphorbia_hiz   sign-off      +8.2       0          +12.5       --        --         --           010-outline.rst
010C   euphorbia_hiz   sign-off      +23.8      0          +8.3        13        0          3,968        010-outline.rst
011    both            hand-off      --         --         --          --        --         --           011-handoff.rst
012    hiz_tile        sign-off      +10.2      0          +8.0        1         0          6,727        012-release.rst
012    euphorbia_hiz   sign-off      +23.8      0          +8.3        13        0          3,968        012-release.rst
012    both            first grids   --         --         --          --        --         --           012-release.rst
013    both            records       --         --         --          --        --         --           013-worst-paths.rst
013    euphorbia_hiz   DRC draws     --         --         --          --        0          --           013-drc-windows.rst
014    euphorbia_hiz   ECO routed    +21.6      0          +8.9        --        0          --           014-eco1.rst
014    hiz_tile        sign-off      +10.2      0          +8.0        1         0          6,727        014-eco1.rst
014    euphorbia_hiz   ECO sign-off  +25.0      0          +8.1        --        0          3,968        014-eco1.rst
015    both            flat timing   +4.5       0          +8.1        --        --         --           015-own-checks.rst
015    hiz_tile        sign-off      +10.2      0          +8.0        1         0          6,727        015-own-checks.rst
015    euphorbia_hiz   ECO sign-off  +25.0      0          +8.1        --        0          3,968        015-own-checks.rst
=====  ==============  ============  =========  =========  ==========  ========  =========  ===========  ===========================
