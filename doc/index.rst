Bertoua-KPD
===========

Bertoua-KPD is a four-lane key-path dictionary encoder for ASAP7 at 1.0 GHz,
built as the bank partition ``kpd_bank``, placed four times, and the top level
``kpd_top``.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   flow
   verification
   model_checking
   design_review
