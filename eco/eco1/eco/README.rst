..
   ===========================================================================
   README.rst : source patches of ECO 1
   ===========================================================================

=================================
Carnlough-TRK ECO 1 patches
=================================

ECO 1 adds the read-back registers ``ERROR_I`` and ``ERROR_Q`` and
``INFO.REVISION`` (register map revision 1, Carnlough-TRK interface,
section 3). The release sources in ``rtl/``, ``model/``, ``tb/`` and
``tests/`` stay as they are, so that the released database can still be
rebuilt from them. The change lives here as unified diffs, which make applies
to a copy.

1. Files
========

The folder holds the files below.

==================  =========================================================
File                Contents
==================  =========================================================
``rtl.patch``       RTL change: the result flag in the normalizer, the new
                    ports up to the register file, the stored Q, the new
                    read words and the revision in ``INFO``
``model.patch``     reference model change
``tb.patch``        top-level testbench change, the two error register
                    cases as second parts of two release runs, and the
                    inputs of the four-state bench and of the mutant proofs
``design.json``     design description of the patched copy, which the
                    ECO's sign-off configuration reads
``eco.mk``          ``make eco-src``, the patched copy of the sources
``bench.mk``        ``make eco-bench``, the testbench on the patched copy
``layout.mk``       ``make eco1-layout eco1-gds eco1-def``, the ECO on the
                    released routed database
``signoff.mk``      ``make signoff-eco1``, the ECO's sign-off command and the
                    project's scripts on the ECO layout
``views.mk``        the hand-off views of the ECO layout, beside the
                    release's
``picture.mk``      ``make eco1-picture``, pictures of the changed region
==================  =========================================================

2. Patched copy
===============

``make eco-src`` copies ``rtl/``, ``model/``, ``tb/``, ``tests/``,
``scripts/`` and ``design.json`` into ``$(BUILD_DIR)/eco1/src`` and applies
the patches of ``ECO_PATCHES`` in order, each with ``patch -p1`` from the
root of the copy. The default order is ``rtl.patch``, ``model.patch`` and
``tb.patch``. A patch that is missing, or that needs fuzz to apply, fails the
target and leaves no copy, and the rejected hunks stay in
``$(BUILD_DIR)/eco1/src.new``. The copy is made again when a
patch, a release source or the list of patches changes. For example, the RTL
change alone is applied by::

    make eco-src ECO_PATCHES=eco/rtl.patch

Each patch is a unified diff against the release tree, with paths of the
form ``a/rtl/...`` and ``b/rtl/...``. A patch applies on top of the ones
before it in ``ECO_PATCHES``.
