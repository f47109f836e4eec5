# Port buffers and repair cells join the supplies only by a new global connect.
global_connect
