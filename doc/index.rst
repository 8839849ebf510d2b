=================
laiwu-l1d manuals
=================

The design is described in the documents below.

====================  =============================================================================
Document              Content
====================  =============================================================================
`spec.rst`_           the specification, from the address map and pipeline to floorplan and budgets
`interface.rst`_      what is seen at the ports and in the configuration registers
`integration.rst`_    what the block needs from the chip around it, and the hand-off views
`design_review.rst`_  the plan review's findings, their fixes and the tests that cover them
====================  =============================================================================

The code word tables of the specification, section 2.2, are printed by ``gen_matrices.py``, and
``python3 doc/gen_matrices.py --check doc/spec.rst`` fails when they differ from it.

.. _spec.rst: spec.rst
.. _interface.rst: interface.rst
.. _integration.rst: integration.rst
.. _design_review.rst: design_review.rst
