Senica-CHEST
============

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   verification
   design_review
