Scan integrator
===============

The scan integrator is the scan-to-scan integration stage of the
moving-target detector of a marine surveillance radar, hardened as one block
in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   spec
   compact_channels
   interface
   integration
   release_notes
   design_review
