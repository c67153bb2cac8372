Build history
=============

This note keeps the history that the README carried up to the ninth top
build. The run records hold the figures, and the run table in the run index
has one row for each run.

Up to the ninth build
---------------------

The design is not signed off. The slice passed sign-off on the ECO database
recorded in ``runs/slice-eco.rst``. The ECO stage has changed since; the
slice that ``make`` now routes passed a full sign-off run, not recorded, with
the ECO of commit 47884a2, whose edits in the slice are the current ECO's
(see below). The README's picture was then the eighth build's. The RTL was frozen at commit a3957ab. The top's RTL was then
changed at commit 45ee5c4 for the sixth build's setup misses, at commit
4923afd for Icarus, and at commit abbbd43, which counts fault events from
the response register, for the eighth build's worst setup path; the reasons
are in the specification. The eighth top build adds clock gates for register
groups whose reset overrides their enable (a flow change, for quarter-load
power) and is laid out against the routed slice's LEF. The third run of its
post-route ECO kept its incremental route (a pin without access point now
reroutes only its net) and its sign-off run passes 27 checks. It is open on
setup (-8.6 ps on 3 endpoints) and on data slew at six port wires. Flat
timing fails (-26.3 ps). The other project checks pass. That run predates
the RTL change of abbbd43, and its sign-off ran at commit 9c01deb.

``make signoff`` ran from a clean clone of the repository in the build cache
(``runs/top-ninth-build.rst``). It was stopped and taken up again at commits
0db6f35 and bcca4ff, and ``make``'s content stamps kept every stage whose
inputs were unchanged. It built both levels from synthesis to GDS: the
ninth top build, the first with the RTL of commit abbbd43. Its slice failed
sign-off on data slew (4 pins up to 326.7 ps at SS, limit 320). Under
``make -k`` that kept the top's sign-off from running; commit bab49e1 removed
the dependency, and the top's sign-off and the own checks then ran with
make's own recipe and targets in the clone. The ninth top build ends
SIGNOFF FAIL with 25 checks passing: setup -29.9 ps (lookup-ready paths into
the top's clock gate enables), hold -7.8 ps at FF, 3 slew pins, and ``levels``
and ``record``, which follow from the slice's failure and the worse setup.
The own checks pass, except flat timing (-44.8 ps). With the current ECO
(commit 656642f onward), the same slice route passes sign-off in full
(``runs/slice-make-eco.rst``), so ``make`` at the current commit runs the
slice's ECO again and rebuilds the top after it. ``make handoff`` has not
been run from the ninth build.

The tenth top build (``runs/top-tenth-build.rst``) took each root gate's
enable from a register beside the gate and stored a push into a full queue
from the spill register. It reached setup -16.4 ps, with the register
block's table flags through the ingress stall as the worst path, and its
final report stopped on enable registers placed one row off the grid. The
eleventh (``runs/top-eleventh-build.rst``) registered a copy of those flags
for each ingress pipe and the invalidation's scrub wake-up, and was the first
build with the HB delay cells in the tree's hold repair (2,555 hold cells in
place of 7,387), pins 8 M7 pitches apart and the enable registers in their
gates' rows. It reached GDS, and its sign-off passed DRC, LVS and IR drop
but failed setup by 16.3 ps on the lookup arbiter's select, and hold by
26.3 ps and the clock slew limit on one widely spread leaf of the register
tree, which the ECO had split. A clean ``make signoff`` at the same commit
failed the slice's setup by 1.9 ps after an ECO with a 12 ps hold margin,
which was set back to 4 ps.
