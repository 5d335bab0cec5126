.. ======================================================================
.. track_budget_1.rst: the spine's worst cut by use
.. ======================================================================

===================================================
Run track-budget-1: The Spine's Worst Cut by Use
===================================================

1 Run
=====

``make spine-cuts`` now gives the worst wire cut of the spine's own gcells
split by the wires' use: a hop (either net of a hop repeater), a
configuration net into a tile, a clock net, a net on a spacing rule (the
glitch classes and the trunks), or other. It was read after global routing
on release 1.4's top and on trial C of run glitch-trial-1, whose flow
carries the mends of runs top-regression-1 and glitch-trial-1 (the
committed flow is trial B, which differs from C only in the spacing of
the clock gates' enable nets). A data file whose net has guides but no
use fails the report (seen once).

2 Results
=========

The worst cut by use is given in the table below, in wires, against the
ceiling of 2,320 wires (75% of the free tracks at the spine's height).

========= ====== ====== ====== ====== ====== ====== ====== ======
Layout    Hop    Cfg    Clock  Spaced Other  All    Cut x  Left
========= ====== ====== ====== ====== ====== ====== ====== ======
1.4       2,008  33     22     13     136    2,212  463.1  108
Trial C   1,971  62     25     25     113    2,196  464.8  124
========= ====== ====== ====== ====== ====== ====== ====== ======

By layer the worst cuts are M2 871 and 871, M4 838 and 797, M6 585 and
577 wires (of 1,286, 1,033 and 774 free tracks). The mends of the trials
take 12 more spaced wires, 3 more clock wires and 29 more configuration
wires at the worst cut, and move the hops' placement so that the cut holds
37 fewer hop wires; 124 wires remain below the ceiling. The order of the
budget is the glitch and clock mends (in these figures), then the
``cfg_wdata`` spacing, then the hops by their measured delta. A wire
counts once here however wide its rule, so a net at twice the spacing
takes about one more track than it shows.

3 Not run
=========

The split was not read on the trials of runs ingress-trial-1 or
hop-trial-1, nor after detailed routing.
