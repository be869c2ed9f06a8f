# supply pins of new cells
# port buffers come without supply connections, which the flow would add only at the
# final report
global_connect
