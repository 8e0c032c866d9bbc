.. ============================================================================
.. clean-a.rst           make signoff from a clean checkout of commit e57c615
.. ============================================================================

##################################################################
Run clean-a: make signoff from a clean checkout of commit e57c615
##################################################################

Commit e57c615, the two-unit design of run store-4, was cloned into an
empty folder outside the working checkout, with ``build/`` a new empty link,
and run with ``make signoff NUM_CORES=6 SYNTH_THREADS=4``. It was the first
``make signoff`` on this machine and the first in which the views are
written only on a change of content and ``check-layout-once`` ran. It took
about 3.5 hours, most of it the top's sign-off, beside the work on the
three trace units.

Both levels were laid out once. The log shows the tile's stages up to
``6_final`` and its views written once, then the top's, and the tile's
sign-off found nothing to do in the flow::

    signoff: signoff-djd_tile
    make[3]: Nothing to be done for 'place_repair_timing'.
    ...
    djd_tile: 31 files against build/checks/layout_once.record
    djd_decoder: 26 files against build/checks/layout_once.record
    LAYOUT ONCE CHECK PASS

The verdicts and main figures:

=====================  ===============  ===============  ==========  ===========================
level                  setup (ps)       hold (ps)        power (mW)  verdict
=====================  ===============  ===============  ==========  ===========================
tile                   +31.8            +5.1             19.9        SIGNOFF PASS (26 passed)
top                    +46.0            +5.0             420.4       SIGNOFF PASS (28 passed)
=====================  ===============  ===============  ==========  ===========================

The lock item was not applicable, because the clone had no lock beside it.
Every project step passed except ``check-model-sequence`` (read 833 of seed
5, the two-unit design's known miss), so the run ended with
``signoff: failed: check-model-sequence``. No ``--release`` run or hand-off
was made from it, since its design was replaced by the three trace units.
