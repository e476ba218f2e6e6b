# supply pins of cells added by repair and placement
global_connect
