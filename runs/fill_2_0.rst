Fill spacing at its cause (release 2.0)
=======================================

The finishing stage fills Activ, Metal1 to Metal5 and the two top metals in
200 um tiles with ``flow/fill.py``. On each layer the fill places its large
squares first, then bars and small squares, and each pass shifts its pattern
until nothing more fits. Fill keeps at least 0.6 um from other fill on Metal1
to Metal5, which is over the kit's filler space of 0.42 um (MxFil.b).

Release 1.0's GDS still had 117 pairs of fill shapes under 0.42 um (57 on
Metal2, 53 on Metal3, 5 on Metal4 and 2 on Metal5), found by sign-off's run of
the kit's extra rules (Release 1.0 rebuilt from an empty folder, section Extra
DRC rules). Release 1.1 took such pairs out after the fill (Release 1.1 ECO,
section Fill spacing). This record traces the cause and fixes it in the fill
step itself.

Cause
-----

The fill was placed by KLayout's ``fill_region_multi``. In each iteration the
tool opens every free polygon by just under half the fill shape's width and
height, which removes parts narrower than the shape and can cut one polygon
into several. It then fills each part with a pattern origin of its own (the
part's first corner). The fill margin, which was set to the pass's spacing,
is only applied to what is left for the next iteration. Two parts of one
polygon that lie closer than the spacing therefore get shapes closer than the
spacing in the same iteration. The same holds for two free polygons that meet
at a narrow corner between two blocked areas.

The Metal2 marker at (788.43, 1082.2) um shows how this happens. In the tile
from (600, 1000) to (800, 1200) um, the opening cuts one free polygon into
parts that are 0.145 um apart, at x = 788.57 and 788.715 um. Both parts get
a 1 x 4 um bar in the first iteration of the bar pass, at x = 787.43 to
788.43 um and at x = 788.715 to 789.715 um, so the bars are 0.285 um apart
over 3.2 um of their length. At (957.54, 1137.41) um, two parts of one
polygon got two 1 um squares that lie diagonal to each other, 0.28 um apart
in x and 0.26 um in y, which is 0.38 um.

The tile seams and the passes are not the cause. Each tile keeps its fill
half the largest spacing inside its edge, and each pass starts from what the
passes before it left, less their spacing. Every one of the 117 markers was
replayed in its tile, with each shape tagged by pass, iteration and free
polygon. In all of them both shapes came from one pass, one iteration and one
free polygon. The corner case did not occur on release 1.0, but the fix below
covers it too.

The tile edge also lay off the 5 nm grid, at half the spacing plus 1 nm, so
shapes placed against it were moved by 1 nm when they were snapped to the
grid.

Fix
---

The iterations now run in ``flow/fill.py``, with one ``fill_region`` call
each. After each call the new shapes are snapped to the 5 nm grid, and any
shape within the pass's spacing of another new shape is kept only if it
clears every such shape kept before it, taken from the bottom left. The other
shapes are dropped. The next iteration gets what is left of the polygons that
took fill, less the kept shapes grown by the spacing, so a dropped shape's
place is filled again at another origin. Fill now stays half the largest
spacing inside each tile edge, rounded up to the 5 nm grid. The fill's
shapes, spacings and keep-outs are unchanged.

On release 1.0's layout, 193 shapes were dropped and refilled on Metal2,
2,367 on Metal3, 1,078 on Metal4 and 578 on Metal5. None were dropped on
Activ, Metal1 or the top metals.

Spacing check
-------------

Before it writes the layout, the fill measures the spacing between its own
shapes on every layer. It merges the fill with touching corners joined and
runs a Euclidean space check, as the kit's extra deck does. It stops with
exit status 1, and writes no layout, if any pair is under the kit's filler
space (0.42 um on Activ and Metal1 to Metal5, 3.0 um on the top metals), if
two fill shapes touch or overlap, or if a layer has no fill. Each layer gets
one line::

  fill: Metal3 267121 shapes (17.7% of the area) in 16 s, 1522 iterations, 2367 shapes dropped and refilled, no pair under 0.60 um, 0 pairs under the filler space of 0.42 um

You can see the check fail with ``make fill-selftest``. It fills the
finishing stage's unfilled layout with ``-rd fault=Metal3``, which keeps
Metal3's later passes only 0.2 um from its first pass, and passes only if the
fill stops on Metal3 alone and writes no layout::

  fill: Metal3 951654 shapes (26.3% of the area) in 63 s, 2185 iterations, 2864 shapes dropped and refilled, closest pair 0.200 um, 961615 pairs under the filler space of 0.42 um
  fill: FAIL Metal3 has 961615 pairs under 0.42 um
  fill-selftest: passed, the fill stopped on Metal3's close pairs and wrote no layout

Note that KLayout ends with status 0 when a script calls ``sys.exit`` with a
message, and prints nothing. The fill's stops on a missing seal ring were
written so, as were the two stops in ``flow/gds.py``, so none of them could
stop the finishing stage. Both scripts now print the message and exit with
status 1.

Results
-------

Both scripts ran on release 1.0's unfilled GDS at one thread each, beside a
running DRC job. The old script gave exactly release 1.0's fill (an XOR of
every fill layer left nothing). The pairs were counted
with the kit's filler rules (AFil.b, MxFil.b, TMxFil.b) in a development rule
file, which gave sign-off's 117 markers on release 1.0's GDS. Density is the
kit's global density from its density deck on each GDS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pairs under the filler space, before
     - After
     - Pairs under 0.6 um, before
     - After
     - Fill shapes, before
     - After
     - Fill area (mm2), before
     - After
     - Density, before
     - After
   * - Activ
     - 0
     - 0
     - 0
     - 0
     - 70,515
     - 72,161
     - 0.815
     - 0.834
     - 40.58%
     - 40.69%
   * - Metal1
     - 0
     - 0
     - 0
     - 0
     - 97,327
     - 91,276
     - 0.955
     - 0.964
     - 43.72%
     - 43.78%
   * - Metal2
     - 57
     - 0
     - 246
     - 0
     - 482,641
     - 482,630
     - 4.056
     - 4.056
     - 42.55%
     - 42.55%
   * - Metal3
     - 53
     - 0
     - 82
     - 0
     - 263,745
     - 267,121
     - 2.730
     - 2.717
     - 47.67%
     - 47.59%
   * - Metal4
     - 5
     - 0
     - 18
     - 0
     - 241,563
     - 243,149
     - 2.974
     - 2.969
     - 50.08%
     - 50.05%
   * - Metal5
     - 2
     - 0
     - 3
     - 0
     - 376,146
     - 376,998
     - 4.847
     - 4.845
     - 50.24%
     - 50.23%
   * - TopMetal1
     - 0
     - 0
     - 0
     - 0
     - 91,765
     - 91,765
     - 4.588
     - 4.588
     - 49.42%
     - 49.42%
   * - TopMetal2
     - 0
     - 0
     - 0
     - 0
     - 74,665
     - 74,665
     - 3.733
     - 3.733
     - 40.56%
     - 40.56%

The top metals hold one pass each, and no shape there moved. On the other
layers the fill area changes by 2.3% at most (more Activ fill), which moves
no global density by more than 0.11 points. The density deck gave no marker
on either GDS, its window rules included, and its global figures for the old
fill equal sign-off's on release 1.0.

The fill took 112 to 123 s in four runs, against 75 s for the old script,
with a peak resident size of 1,080 MB in place of 1,048 MB. The tiles take
about 97 s, against 72 s, because each iteration now returns to Python, and
the spacing check takes about 12 s. The four runs gave the same fill on every
layer. The kit's
fill-to-drawn spacing rules (AFil.c1, MxFil.c and TMxFil.c), in a second
development rule file, gave no marker on the new fill.

Not checked
-----------

Sign-off's extra-rules run has not been made on a GDS with the new fill. It
will run on release 2.0's GDS after the release run, and until then the fix
rests on the fill's own check and the development rule file above. The
spacing check does not measure the fill's spacing to drawn shapes, its widths
or its density, which sign-off's main rules and density deck judge. Release
1.1's ECO script calls the same fill before it takes the base's fill on every
unchanged layer; it has not been run with the new fill.
