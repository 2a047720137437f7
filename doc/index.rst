psch
====

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   design_review
