/SDFHx[0-9]*_ASAP7_75t_/,/;/ {
  /\.SI(/ {
    x
    /^done$/ {
      x
      b
    }
    s/.*/done/
    x
    s/\.SI([^)]*)/.SI(1'b0)/
  }
}
