/SDFHx[0-9]*_ASAP7_75t_/,/;/ {
  /\.SE(/ {
    x
    /^done$/ {
      x
      b
    }
    s/.*/done/
    x
    s/\.SE([^)]*)/.SE(1'b0)/
  }
}
