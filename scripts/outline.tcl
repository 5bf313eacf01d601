# die and core of the first floorplan, in um (x0 y0 x1 y1), taken from the
# trial floorplan of the 20-entry register file until the outline is frozen
set outline_die {0 0 217.566 122.580}
set outline_core {2.160 2.160 215.406 120.420}
