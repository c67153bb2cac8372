Floorplan and scan check
========================

``scripts/check_floorplan.py`` holds a placed level and its ORFS settings to
the floorplan targets: utilization 53% within 3 points on the partition,
1 um keep-outs around every macro, pin sides and groups, macro and partition
orientation, channels of at most 12 um, the root gates within 5 um of each
partition's clock pin, the bus stages in their quarters, the scan swap (no
DFFHQN left, every SE on scan_en) and the routing layers.

Partition channels
------------------

The second top placement failed::

    check channels: FAIL (2)
      NW-NE channel is 12.01 um
      SW-SE channel is 12.01 um

``place_macro`` moves a block onto the M5 tracks of its pins, by up to one
pitch, and the new slice width (150.174 um) moved the east column outward.
The generator now starts the east column one M5 pitch short of the 12 um gap,
so the gap lands between 11.95 and 12 um.

Bad input
---------

The placed slice with ``u_frame1`` turned from MY to R0 fails (exit 1)::

    check keep-outs: FAIL (1741)
    check macro orientation: FAIL (2)
      u_frame1 is R0, not MY
      tag pair is not nearer the pins than the frame pair
    check_floorplan slice: FAILED (2 checks)
