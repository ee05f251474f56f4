# FLOORPLAN
# The top follows from the slice's abstract and keeps its outline unchanged.
