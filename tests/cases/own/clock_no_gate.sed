s/ICGx2_ASAP7_75t_R \([a-z_]*\) (.ENA(enable), .SE(scan_en), .CLK(\([a-z_0-9]*\)), .GCLK(\([a-z_]*\)));/BUFx4_ASAP7_75t_R \1 (.A(\2), .Y(\3));/
