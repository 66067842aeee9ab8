# fails: layers
# the partition's routing allowed up to M7, into the top's layer
dict set settings MAX_ROUTING_LAYER M7
