# FLOORPLAN
# The outline, and with it every pin and supply strap, of the 1.0 GHz grade.
set fixed_core_size {130.788 103.140}
