==================================
Carnlough-TRK metal-only ECOs
==================================

The block has had two metal-only ECOs, each made on the routed database of
the release before it and signed off as a release of its own. Both changes
were later taken into the sources, and the current layout is built from
those sources by the ordinary flow, so neither ECO is part of the build, of
``make signoff`` or of CI.

Their scripts, patches and sign-off configurations are kept here as they
were, each under the path it had in the tree at the commit given below. A
script runs only from a checkout of that commit, where the make includes,
the released database and the tool commands it names are present (the tool
commands are in ``tools/eco1`` and ``tools/eco2``).

=====  =======  ===================================================  ========
ECO    Release  Change                                               Commit
=====  =======  ===================================================  ========
1      1.1      register map revision 1 (``ERROR_I``, ``ERROR_Q``,   4dda19c
                ``INFO.REVISION``), on the layout of release 1.0.1
2      2.2      register map revision 2 (a result without sum        a0d3849
                power is not offered on the stream), on the layout
                of release 2.1
=====  =======  ===================================================  ========

The run records of both ECOs are in ``runs/`` (runs 7 and 10).
