# Supply pins of cells added since the power grid

# Port buffers, repair buffers and resized cells come without supply connections. The rules of the
# power grid step are kept in the database, so one call connects them.
global_connect
