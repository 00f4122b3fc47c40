# CORE CLOCK PERIOD
# The 1.25 GHz speed grade. Both mode files of the grade read the period from here.
set core_period 800
