Runs
====

Every layout run that decided something has a record in this folder. The table gives the furthest stage that each
run reached and its figures at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold.
Area is the standard-cell area of the stage, without fill. A dash means the stage was not reached or the figure was
not taken.

=====  ==============  ============  =========  =========  ==========  ========  =========  ===========  ===========================
run    level           stage         WNS (ps)   TNS (ps)   hold (ps)   overflow  DRC        area (um2)   record
=====  ==============  ============  =========  =========  ==========  ========  =========  ===========  ===========================
001    hiz_tile        synthesis     --         --         --          --        --         7,407        001-first-synthesis.rst
001    euphorbia_hiz   synthesis     --         --         --          --        --         --           001-first-synthesis.rst
002    hiz_tile        synthesis     --         --         --          --        --         5,642        001-first-synthesis.rst
003    hiz_tile        placement     +19.5      0          --          --        --         6,554        003-first-placement.rst
003    euphorbia_hiz   placement     +11.9      0          --          --        --         --           003-first-placement.rst
=====  ==============  ============  =========  =========  ==========  ========  =========  ===========  ===========================
