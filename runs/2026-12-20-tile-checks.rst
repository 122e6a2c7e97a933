Tile checks on bad inputs
=========================

Each check of the tile was run once on an input made to fail, so that a pass
means something. The inputs were built under ``build/tile_trials/negative``
from the placed tile.

Check after placement
---------------------

The check (``make tile-ci``) reads the constraints so that a name that
matches nothing stops it, and ends non-zero when placement, the supplies,
clocking or the endpoints fail.

=====================================  ====================================================  ====
Bad input                              What the check printed                                Exit
=====================================  ====================================================  ====
SDC naming port ``key_valid``          ``port 'key_valid' not found`` and a stop             2
SDC without delays on ``key_*``        ``138 unconstrained endpoint(s), first key_data[0]``  2
One cell moved onto another            ``Check placement: fail, the placement is not         1
                                       legal``
One cell's VDD pin disconnected        ``Check power_grid: fail, 1 supply pin(s) are on      1
                                       no net``
=====================================  ====================================================  ====

The tile holds no macro, so an illegal macro is caught by the same placement
check as any other cell. The supply check also caught a real fault during
bring-up: the eight buffers that the scan stitch adds at ``scan_out`` were on
no supply net (16 pins) until the stitch ran ``global_connect``.

Floorplan and scan check
------------------------

A copy of the placed DEF with one cell moved into the notch and
``hdr_out_data[5]`` moved to the north edge:

::

   FAIL no cell in the notch, 1 found (first _22842_)
   FAIL 585 pins hdr_out_.*|scan_out.* on the east, 1 elsewhere, first hdr_out_data[5] north of the entry column
   FAIL hdr_in_* at the heights of hdr_out_*, 1 apart
   tile floorplan check: 3 failed

The script exited 1. A second copy, with the SI pin of ``key_index[2]``
taken off its net, broke chain 7 after 123 flops:

::

   FAIL chain 7 runs from scan_in[7] through 123 flops to scan_out[7]
   FAIL every scan flop on a chain (7271 of 8170)
   tile floorplan check: 2 failed

On the real DEF all 40 items pass.

SLVT share
----------

With a limit of 0.2% the placed tile's 0.3% fails:

::

   cells 23590: L 23521, SL 69
   FAIL SLVT share 0.3% (at most 0.2%)

Not checked
-----------

The routing-layer items were not fed a bad input of their own.
