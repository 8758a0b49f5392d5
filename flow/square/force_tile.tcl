# SQUARE TILE
# The pin edge shrinks to about 40 um, where 424 pins at every second track would take 40.7 um. Pins take two
# tracks of every three, 30.5 um in all.
set pin_steps    {0.048 0.096}
