# SPEED GRADE 130 MHZ
# The core clock's period for this grade. Each mode's constraints read it, and
# bound the clock crossings and the asynchronous inputs to one such period.
# Read this file first, then the mode's file.
set clk_period 7.69
