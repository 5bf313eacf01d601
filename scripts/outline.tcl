# die and core of the outline frozen with the RTL at commit 6ff3c31, in um (x0 y0 x1 y1)
set outline_die {0 0 217.566 122.580}
set outline_core {2.160 2.160 215.406 120.420}
