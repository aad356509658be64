Herkimer-SM
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   design_review
   integration
   known_issues
