# Cells added by the stage (buffers, resized gates, scan drivers) join the
# supply nets under the rules that the power grid step stored.
global_connect
