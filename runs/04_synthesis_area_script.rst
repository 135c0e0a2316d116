Run 04: synthesis with the area script and Yosys adders
=======================================================

``make synth VARIANT=l10a LANES=10 ABC_AREA=1 ADDER_MAP_FILE=`` on commit
f4cdf5b, beside the stock variant ``l10`` of the same RTL.

.. code-block:: text

   l10    60431 2.52E+06 cells
   l10a  105875 2.56E+06 cells

Leaving adders to Yosys and ABC's other script gives 75% more cells and 7% more
standard-cell area. The size is already above the plan, so we keep the stock
adder mapping and fix slow stages in the RTL instead.
