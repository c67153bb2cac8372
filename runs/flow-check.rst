Flow check at global placement
==============================

CI takes atc_slice through global placement and runs ``make flow-check``
(``flow/flow_check.tcl``). It reads the floorplan for the grid and the global
placement for everything else, in the modes ``flow``, ``func`` and ``shift``,
and fails on a constraint that matches nothing, an endpoint without a setup
bound, an illegal macro or an unconnected supply pin.

Supplies of placement buffers
-----------------------------

The first run on the placed slice failed::

    FLOW supplies: FAIL (5502)
      place4534/VDD
      place4534/VSS

The buffers that timing-driven global placement and repair insert come with
open supply pins, and the stock flow joins them only at a later stage. Each
placement step now ends with ``global_connect`` (``flow/global_connect.tcl``
as the POST hook of global placement, resizing, detailed placement and
placement repair). The same check of the grid failed with PSM-0069 on the
global placement, where cells are still off their rows, so the grid itself is
now judged on the floorplan.

Constraints that match nothing
------------------------------

The first SDCs selected ports with ``-filter "direction == in"``, which
OpenSTA does not know. It returned nothing, without a warning, so 210 slice
inputs had no input delay (``check_setup``: "There are 210 input ports missing
set_input_delay"). The filters now read ``input`` and ``output``. OpenSTA warns
about a pattern that finds nothing but goes on, so the check collects those
warnings while the SDC is read.

Bad inputs
----------

Each case was run on the slice's global placement and failed as it should,
while the committed SDC and database pass (exit 0).

=================================== ================================================ ====
input                               what the check printed                           exit
=================================== ================================================ ====
SDC with ``lookup_*`` for ``lkp_*`` ``[WARNING STA-0366] port 'lookup_*' not found`` 2
SDC without the output ``-max``     ``no setup bound at busy`` (228 endpoints)       2
tag0 moved onto tag1                ``u_tag1.u_macro overlaps u_tag0.u_macro``       2
one NAND2 with VDD cut              ``_18376_/VDD``                                  2
=================================== ================================================ ====

``check_setup -unconstrained_endpoints`` alone did not catch the missing
output ``-max``, because each output still had its ``-min``, so the check
also reads the setup slack of every register data pin and output that is not
held constant.

Not judged
----------

In ``shift`` OpenSTA passes no clock edge through an ICG whose SE is held at 1,
so the gated registers read as unconstrained there. The check leaves the
endpoints of that mode to ``flow`` mode, where scan_en is free and the same
registers are timed.
