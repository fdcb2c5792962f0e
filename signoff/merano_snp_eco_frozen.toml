# Written by flow/eco_frozen.py from the ECO stage's record, 6_0_eco_change.txt.
[frozen]
start = "build/flow/results/asap7/merano_snp/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_106873_",
  "_106876_",
  "_106877_",
  "_106878_",
  "_106879_",
  "_106880_",
  "_106881_",
  "_106882_",
  "_106883_",
  "_106884_",
  "_106885_",
  "_106886_",
  "_106887_",
  "_106888_",
  "_106889_",
  "_106890_",
  "_106891_",
  "_106892_",
  "_106893_",
  "_106894_",
  "_106895_",
  "_106896_",
  "_106897_",
  "_106898_",
  "_106899_",
  "_106900_",
  "_106901_",
  "_106902_",
  "_106903_",
  "_106904_",
  "_106905_",
  "_106906_",
  "_106907_",
  "_106908_",
  "_106909_",
  "_106910_",
  "_106911_",
  "_106912_",
  "_106913_",
  "_106914_",
  "_106915_",
  "_106916_",
  "_106917_",
  "_106918_",
  "_106919_",
  "_106920_",
  "_106921_",
  "_106922_",
  "_106923_",
  "_106924_",
  "_106925_",
  "_106926_",
  "_106927_",
  "_106928_",
  "_106929_",
  "_106931_",
  "_106932_",
  "_106933_",
  "_106934_",
  "_106935_",
  "_106936_",
  "_106937_",
  "_106938_",
  "_106940_",
  "_106941_",
  "_106942_",
  "_106943_",
  "_106945_",
  "_106946_",
  "_106947_",
  "_106948_",
  "_106949_",
  "_106951_",
  "_106952_",
  "_112158_",
  "_114545_",
  "_114546_",
  "_114547_",
  "_114563_",
  "_114564_",
  "_114565_",
  "_114566_",
  "_114567_",
  "_114568_",
  "_114569_",
  "_114570_",
  "_114571_",
  "_114572_",
  "_114573_",
  "_114574_",
  "_114575_",
  "_114576_",
  "_114577_",
  "_114578_",
  "_114579_",
  "_114580_",
  "_114581_",
  "_114582_",
  "_114583_",
  "_114584_",
  "_114585_",
  "_114610_",
  "_115785_",
  "hold10534",
  "u_wake_aon.u_por_sync.first_q$_DFF_PN0_",
  "u_wake_aon.u_por_sync.first_q$_DFF_PN0__57",
  "u_wake_aon.u_por_sync.first_q$_DFF_PN0__58",
  "u_wake_aon.u_por_sync.rst_n_out$_DFF_PN0_",
  "u_wake_aon.u_por_sync.rst_n_out$_DFF_PN0__59",
]
reason = "the ECO removes the power-on reset synchronizer, the OR of the three reset ports and the tie cells that served it, the old cones of the registers whose next state changed (109 cells in all)"
