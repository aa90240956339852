Sapajou-RFS
===========

.. toctree::
   :maxdepth: 1

   plan
   interface
   design_review
   integration
   budgets
   lane_geometry
   lane_memory
   top_control
   l2
   model_check
   verification
   verification_lane
   checks
   scan
