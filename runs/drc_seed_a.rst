DRC on a second draw of windows, run a
======================================

The sign-off's DRC deck checks a sample of each level's 10 um windows: 240 of the top's
1,200 and 36 of the tile's 120. ``--seed`` draws other windows. On the build of release
1.1 (the clean clone of commit 625ff10 of run ``make_signoff_c``), once its ``make
signoff`` had ended::

   signoff run signoff/chest_tile.toml --only drc --seed 2 -j 4 --out ...
   PASS  drc          3 of 3 items passed, 656 s
           note: the deck ran on 36 of the die's 120 windows; --seed draws others
   SIGNOFF PARTIAL chest_tile (not signed off): 1 passed

   signoff run signoff/chest_top.toml --only drc --seed 2 -j 6 --out ...
   PASS  drc          3 of 3 items passed, 4195 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   SIGNOFF PARTIAL chest_top (not signed off): 1 passed

Neither draw found a violation of a judged rule. The top's draw ran from 19:29 to 20:49,
beside the top's ``--release`` run, and the tile's from 20:05 to 20:16, beside the
top's draw.

Which windows
-------------

The deck's window clips do not name their place, so ``scripts/markers_in_gds.py``
takes each clip's extent as the overlap of its metal layers' extents, which can run a
little wide, and a window's place as that extent's centre on a 10 um grid::

   tile: # windows: 36, 36 places in the draws, 11 in all of them, 61 in any
   top:  # windows: 208, 208 places in the draws, 131 in all of them, 285 in any

On the top the 240 windows of each draw fall on 208 places, so the method merges some
neighbouring windows and the counts are approximate. By it the two draws together
checked about 61 of the tile's 120 windows and about 285 of the top's 1,200.

The router's markers
--------------------

``scripts/markers_in_gds.py`` (commit of this record, which lets it take several DRC
folders) on the top's final GDS and the 419 markers of ``make route-markers`` (run
``top_markers_b``), with the first draw's folder, the second's, and both:

.. list-table::
   :header-rows: 1

   * - draw
     - markers in a checked window
     - of those, with deck items within 100 nm
     - in no checked window
   * - sign-off (default)
     - 316
     - 63
     - 103
   * - ``--seed 2``
     - 337
     - 74
     - 82
   * - both
     - 350
     - 74
     - 69

The items near the markers are all of rules that the sign-off does not judge, since
stock blocks break them too: the AUX via rules (V2.M3, V4.M5, V5.M6, V6.M7, V7.M8),
V1.S.4, M4.S.5, M5.S.5 and LIG rules. With both draws, 350 of the 419 markers lie in a
window that the deck checked and none lies near a judged violation; 69 lie in windows
that neither draw checked.
