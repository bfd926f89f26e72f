.. ============================================================================
.. r13_eco_route.rst : the ECO's route with every other net held
.. ============================================================================

==========================================
R13: the ECO's route with held nets
==========================================

R13 routes the ECO of run R12 again, with the route stage that holds every
net that the ECO does not touch. It starts from R12's edited database
(``5_4_eco_edit.odb``, built by ``flow/eco_patch.tcl`` on R11's routed
database, unchanged since R12) and runs the new route stage, the final
stage and ``signoff run signoff/crw_eco.toml``, with 6 threads.
The base is R11, as in R12.

Why the route changed
=====================

In R12 the detailed router, started on the routed database, rewrote 194
nets of R11's 81,477, though the ECO touched 67. Among them were all 75
clock trunk nets with the non-default rule, and the root net ``gclk``
lost the segments that join it to its port. ``signoff help closing`` says
the same of the router: it also moves neighbours and the clock trunks,
and a wire's FIXED type or ``dont_touch`` changes nothing. The route
therefore now runs in a scratch database, in three sessions of the
Makefile rule for ``5_route.odb``:

- ``flow/eco_route_prep.tcl`` reads the edited database, removes the wires
  of the nets in ``eco/route_nets.txt`` and writes it as DEF.
- ``flow/eco_route_held.py`` reads that DEF into a new database. Every net
  with wires is made special, and its wire becomes special wiring of the
  same shapes: the segments and vias of the wire's paths, and its patches
  (DEF ``RECT``) from the DEF text, since the wire decoder's rectangle has
  no Python binding. The session counts the patches against the DEF and
  fails on a patch line that it cannot read. The global router then routes
  the nets without wires, with the platform's layer settings and
  ``-allow_congestion``, and the detailed router routes them around the
  held shapes, for at most 16 iterations. A net left unrouted, or any
  violation in the router's report, stops the session. A held net named
  in a violation is written out, loses its wires in the next attempt and
  is routed with the others, up to four attempts.
- ``flow/eco_splice.py`` puts the routed nets' blocks of the scratch DEF in
  place of theirs in the edited DEF. It fails when a net to route has no
  wiring or other pins there, or when any other net of the scratch DEF has
  wiring. ``flow/eco_route.tcl`` reads the result into a new database,
  checks antennas (a violation stops it, since a repair would need a
  route of the whole design), places the fill with the supply connections
  of ``flow/pdn.tcl``, checks that every net of two or more pins has wires,
  and writes ``5_route.odb``.

``make eco-splice-selftest`` runs the splice on a three-net DEF and sees
it fail on four broken copies; CI runs it with the ECO's sources.

Route
=====

The first attempt held 81,434 nets (632,681 segments, 811,699 vias and
132,398 patches) and routed 69: the 67 touched nets and the two of
``eco/route_nets.txt``. The global router took a second (2,018 um). The
detailed router went from 369 violations at its first pass to 4 at its
seventh, and kept 4 to its last (the 17th, numbered 16), all on M2: three shorts and one spacing
violation, each between a routed net and a held one. The held nets
``_025571_``, ``_033248_``, ``_033738_`` and ``_055452_`` were released.
The router skips passes that have nothing to do, so it ran 13 of the 17.
The second attempt routed 73 nets with no violation after 7 passes (332,
41, 44, 4, 1, 1 and 0 violations)::

    ECO route: 73 nets routed, 0 violations
    eco_splice: 73 routed nets spliced into .../route_spliced.def, 81430 nets kept as in .../route_edit.def

.. table:: Route attempts of R13, 6 threads

   ======== ============ ============ ========== ================= ==========
   Attempt  Nets routed  Passes run   Left       Router's peak     Time
   ======== ============ ============ ========== ================= ==========
   1        69           13 of 17     4          11.0 GB           23 min
   2        73           7            0          6.7 GB            10 min
   ======== ============ ============ ========== ================= ==========

The four released nets were then added to ``eco/route_nets.txt``, with
which the first attempt is the same as R13's second, given the same base.

Of the 81,477 nets of R11's final DEF, the spliced DEF differs in the
wiring of 43, all of them nets that the route was given. ``gclk`` and every
clock trunk keep R11's wires.

Sign-off
========

The held route of the second attempt was taken through the final stage
and sign-off. Sign-off found three faults that the router had not
reported, all between a routed net and a held wire:

- LVS shorts on M2 where a held wire of the base runs over a pin or an
  obstruction of a flop that the ECO placed (an SDFHx1 has M2 shapes):
  ``_032830_`` with ``eco_net_033007`` and ``net14712``, ``_033143_`` and
  ``_033174_`` inside ``u_ring.transfer_data[21]``, ``_033173_`` with
  ``net17022``. The base routed these wires over empty sites or fill;
  the router in the scratch session does not check the new cells' shapes
  against special wiring.
- Corner-to-corner spacing between a routed wire and a held one, on M2
  and M3 (the technology's 20 nm corner spacing there, 40 nm on M4 to
  M7), which the router checks between routed shapes only; the kit's deck
  reports them as M3.S.6.

Two further trials followed. With every held net within spacing of a new
cell's pins or obstructions routed again (7 nets), the shorts were gone
from the route's own check. A check of corner spacing after the route,
releasing each held net with a corner too close to a routed one, did not
converge: with 6 nets released it found 241 corners on 95 held nets, and
with 101 nets released 450 corners on 171 nets, though the router
reported no violation at any attempt (175 nets routed). Each released net
is routed next to other held wires, so the count grows with the release.

The release run R14, on the commit that held every net without those two
releases, gave the same picture at the ECO level: sign-off's routing
check counted corner spacing faults (4 on M2, 16 on M3) and 5 shorts on
M2, the DRC check 5 M3.S.6 markers in its windows, and LVS 3 shorts,
while the frozen table, slack (setup +11.2 ps, hold +15.9 ps at FF), the
goals and every project check passed.

Outcome
=======

The held route was dropped. The ECO's route runs again on a copy of the
edited database, as in R12, and the root ``gclk`` takes back the base's
wiring by the splice (``eco/restore_nets.txt``), which is what the hand
trial of R12 did before it passed every sign-off check but the record.
The build folders of R13 and its trials were on a machine that has since
been replaced, and the figures above are the ones written down while they
ran.
