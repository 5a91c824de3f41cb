..
   ============================================================================
   releases.rst  Releases of the recifo_rfd block
   ============================================================================

===================
Recifo-RFD Releases
===================

A release is a commit of this repository whose views are handed to the
chip. Each was signed off by a release run: a fresh clone of the release
commit, an empty build folder and ``make signoff SIGNOFF_ARGS=--release``.
From release 1.2 that run signs off both levels, release 1.1 at ``rfd``
and the metal fix at ``rfd_eco``, and from release 2.0 three levels, with
the four-lane derivative at ``rfd4``.
The run's record in ``runs/`` gives its figures. The repository carries no
tags, so this list is the record of which commit each release is.

========= ======= ======= ==============================================
Release   Commit  Run     What changed
========= ======= ======= ==============================================
1.0       7488fa1 R12     First release: the layout of R10 and R11, the
                          views in ``handoff/`` (abstract LEF, Liberty at
                          SS and FF, an SDC for each mode and corner) and
                          the pin-order file.
1.0.1     f78b42a R14     A new abstract LEF, which a top can route to and
                          power (Recifo-RFD Integration Notes, sections 5.5
                          and 5.6). The layout, the Liberty models and the
                          SDCs are those of release 1.0, byte for byte.
1.1       01b4d9a R16     69 groups of spare cells in the base layers,
                          for fixes in the metal layers alone (Recifo-RFD
                          Design Specification, section 5.5, and
                          Integration Notes, section 6), and every port's
                          buffer kept at its pin. The layout was placed
                          and routed anew at the frozen outline with the
                          RTL, constraints, pins and pin order of 1.0.1.
                          The abstract, both Liberty models and all four
                          SDCs are new. The pin-order file is unchanged.
1.2       516de09 R18     The read-only register ERROR at 0x0E
                          (Recifo-RFD Interface Specification, section
                          5.4), made in the metal and via layers alone
                          with 22 spares on release 1.1's base layers
                          (Design Specification, section 5.6). The
                          views are in ``handoff/eco/``. The abstract and
                          the pin-order file equal release 1.1's, and
                          both Liberty models and all four SDCs differ.
                          Release 1.1 is still signed off at ``rfd`` in
                          the same run.
2.0       8c1206b R25     The four-lane derivative ``rfd4``: the frozen
                          RTL with ``LANES`` = 4, at an outline of its
                          own (264.600 x 132.300 um, Design
                          Specification, section 9.2), decoding one tile
                          per cycle. The views are in ``handoff/rfd4/``,
                          with the ports and pin order of release 1.1 at
                          other positions (Integration Notes, section 7).
                          It has no ERROR register. Releases 1.1 and 1.2
                          are signed off again at ``rfd`` and ``rfd_eco``
                          in the same run.
========= ======= ======= ==============================================

Release 1.0's abstract, as the layout tool wrote it, obstructs the whole die
on every layer from M1 to M9, with every pin inside the obstruction. It is
kept as ``tests/abstract/recifo_rfd_v1.0.lef``, on which the abstract access
check must fail and on which the top-level trial was run once (R13).
