# Cells of vis_cluster that the release 1.1 ECO sweeps, written by make saturate-swept from
# the ECO's list; not edited by hand
[frozen]
except = [
  "_27940_",
  "_27941_",
  "_27946_",
  "_27947_",
  "_27948_",
  "_27949_",
  "_27950_",
  "_27951_",
  "_27953_",
  "_27954_",
  "_27955_",
  "_27966_",
  "_27967_",
  "_27968_",
  "_27969_",
  "_27970_",
  "_27971_",
  "_27972_",
  "_27973_",
  "_27974_",
  "_27975_",
  "_27988_",
  "_27989_",
  "_27990_",
  "_27991_",
  "_27998_",
  "_27999_",
  "_28000_",
  "_28131_",
  "_28132_",
  "_28139_",
  "_28140_",
  "_28141_",
  "_28142_",
  "_28143_",
  "_28144_",
  "_28148_",
  "_28149_",
  "_28150_",
  "_28158_",
  "_28159_",
  "_28160_",
  "_28161_",
  "_28162_",
  "_28163_",
  "_28164_",
  "_28165_",
  "_28166_",
  "_28167_",
  "_28180_",
  "_28181_",
  "_28182_",
  "_28312_",
  "_28313_",
  "_28314_",
  "_28315_",
  "_28316_",
  "_28317_",
  "_28318_",
  "_28322_",
  "_28323_",
  "_28324_",
  "_28331_",
  "_28332_",
  "_28333_",
  "_28334_",
  "_28335_",
  "_28336_",
  "_28337_",
  "_28338_",
  "_28339_",
  "_28340_",
  "_28352_",
  "_28353_",
  "_28354_",
  "_28485_",
  "_28486_",
  "_28492_",
  "_28493_",
  "_28494_",
  "_28495_",
  "_28496_",
  "_28497_",
  "_28501_",
  "_28502_",
  "_28503_",
  "_28511_",
  "_28512_",
  "_28513_",
  "_28514_",
  "_28515_",
  "_28516_",
  "_28517_",
  "_28518_",
  "_28519_",
  "_28520_",
  "_28533_",
  "_28534_",
  "_28535_",
  "_28803_",
  "_28806_",
  "_28849_",
  "_28893_",
  "_28936_",
  "_34880_",
  "_34881_",
  "_34882_",
  "_34883_",
  "_34884_",
  "_34885_",
  "_34886_",
  "_34887_",
  "_34894_",
  "_34895_",
  "_34896_",
  "_34902_",
  "_34903_",
  "_34904_",
  "_34905_",
  "_34906_",
  "_34907_",
  "_34908_",
  "_34909_",
  "_34910_",
  "_34911_",
  "rebuffer4893",
]
