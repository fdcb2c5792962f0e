s/^export DIE_AREA .*/export DIE_AREA  = 0 0 280.000 140.652/
