==================================
RIZHAO-HTX runs
==================================

.. sectnum::

Each run that decided something has a short record in this folder. The table gives the stage that each run reached
and its figures at that stage. Timing is at SS (0.63 V, 100 C) with the locked uncertainties and 5% OCV, in ps,
from the flow's own report of that stage. Overflow and DRC count stay empty until global routing and detailed routing
are reached. Cell area counts standard cells with taps, without macros.

RUN_TABLE
