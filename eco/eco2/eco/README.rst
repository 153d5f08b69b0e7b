..
   ===========================================================================
   README.rst : files of ECO 2, release 2.2
   ===========================================================================

=============================
Carnlough-TRK ECO 2 files
=============================

ECO 2 keeps a result without sum power off the error stream and sets the
register map revision to 2 (Carnlough-TRK interface, sections 2.3 and 3.1).
It is made in metal alone on the routed layout of release 2.1. The release
sources in ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``scripts/`` stay
as they are, so that ``make`` still builds release 2.1; the change lives
here as unified diffs, which make applies to a copy.

1. Files
========

The folder holds the files below.

=====================  ======================================================
File                   Contents
=====================  ======================================================
``rtl.patch``          the stream's input valid is the normalizer's result
                       valid and not its zero-power flag; revision 2
``model.patch``        the same rule and revision in the reference model
``tb.patch``           the zero-power cases and runs of the top-level bench,
                       the stream case under revision 2, revision 2 in the
                       four-state bench and the revision proof
``design.json``        design description of the patched copy, which the
                       ECO's sign-off configuration reads
``spare_cells.tsv``    the spare cells that the ECO uses, with the net on
                       each pin, written by ``flow/scripts/eco2/edit.tcl``
                       and compared with each run's own list
``eco.mk``             ``make eco-src``, the patched copy
``bench.mk``           ``make eco-bench``, the bench on the patched copy, and
                       ``make eco-bench-bad``, the zero-power runs on release
                       2.1's RTL, which must fail
``layout.mk``          ``make eco2-layout eco2-gds``, the ECO on release
                       2.1's final database; ``eco2-masks``, the layers that
                       differ; ``eco2-paths``, ``eco2-estimate``,
                       ``eco2-picture``; bad inputs of the new checks
``signoff.mk``         ``make signoff-eco2``, the ECO's sign-off command and
                       the project's scripts on the ECO layout
``views.mk``           the revision 2 hand-off views, beside release 2.1's
=====================  ======================================================

2. Patched copy
===============

``make eco-src`` copies ``rtl/``, ``model/``, ``tb/``, ``tests/``,
``scripts/`` and ``design.json`` into ``build/eco2/src`` and applies the
patches of ``ECO_PATCHES`` in order (``rtl.patch``, ``model.patch``,
``tb.patch``), each with ``patch -p1`` from the root of the copy. Offsets
are accepted, fuzz is not. A patch that is missing or does not apply fails
the target and leaves no copy. The copy is made again when a patch, a
release source or the list of patches changes.

3. Layout
=========

The layout of the ECO starts from a copy of release 2.1's ``6_final.odb``
and writes to ``build/eco2``. Its steps, the choice of spare cells and the
masks are described in the run 10 record and the Carnlough-TRK integration
notes, section 7.1.
