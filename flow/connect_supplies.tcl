# Supply connections after placement

# Connect the supply pins of the buffers that repair added
global_connect
