# ----------------------------------------------------------------------------
# htl_eco1.toml                   sign-off configuration of functional ECO 1
# ----------------------------------------------------------------------------

include = ["signoff/htl_eco1.limits.toml", "signoff/htl_design.toml"]
design  = "$build/eco/design.json"
patience = 3

# The build folder can be named on the command line (-D build=FOLDER).
[vars]
build = "build"

# The synthesized netlist is that of the patched RTL, so that the layout is
# proved against the RTL of the ECO.
[files]
synth = "$build/eco/build/htl/synth/htl.v"
def   = "$build/eco/final/htl.def"
gds   = "$build/eco/final/htl.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/htl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/htl_shift.sdc"]

# ============================================================================
# Against the release layout
# ============================================================================

# Fill is taken out and placed again around the new cells; the placement
# check does not count fill. The exceptions are the registers that the
# patched RTL adds or no longer has, which the clock tree gains or loses as
# sinks, and the gates that the ECO stage swept because they fed only the
# replaced D pins or the removed registers. scripts/eco_frozen_except.py
# writes the swept gates from the ECO's change report, and checks them.
[frozen]
start  = "$build/htl/final/htl.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new registers: the passed and frozen flag of each buffer slot
  "u_rx_buffer*.slot_passed_reg*", "u_rx_buffer*.slot_frozen_reg*",
  # removed registers: the per-VC stale and frozen groups
  "u_rx_buffer*.stale_valid_reg*", "u_rx_buffer*.stale_end_reg*",
  "u_rx_buffer*.frozen_valid_reg*", "u_rx_buffer*.frozen_end_reg*",
  "u_rx_buffer*.frozen_window_reg*",
  # new clock leaf buffers of the new flops
  "eco1_clock_leaf_*",
  # begin swept gates, written by scripts/eco_frozen_except.py
  "_124479_", "_133469_", "_140785_", "_140790_", "_140833_", "_140834_",
  "_140835_", "_140836_", "_140837_", "_140838_", "_140839_", "_140840_",
  "_140841_", "_140842_", "_140843_", "_140844_", "_140845_", "_140846_",
  "_140847_", "_140848_", "_140849_", "_140850_", "_140851_", "_140852_",
  "_140853_", "_140854_", "_140855_", "_140856_", "_140857_", "_140858_",
  "_140859_", "_140860_", "_140861_", "_140862_", "_140863_", "_140864_",
  "_140865_", "_140866_", "_140867_", "_140868_", "_140869_", "_140870_",
  "_140871_", "_140872_", "_140873_", "_140874_", "_140875_", "_140876_",
  "_140877_", "_140878_", "_140879_", "_140880_", "_140881_", "_140882_",
  "_140883_", "_140884_", "_140885_", "_140886_", "_140887_", "_140888_",
  "_140889_", "_140890_", "_140891_", "_140892_", "_140893_", "_140894_",
  "_143388_", "_150022_", "_150084_", "_150196_", "_156258_", "_156259_",
  "_156260_", "_156261_", "_156262_", "_156263_", "_156264_", "_156763_",
  "_156764_", "_156765_", "_156766_", "_156767_", "_156768_", "_156769_",
  "_156770_", "_156771_", "_156772_", "_156773_", "_156774_", "_156775_",
  "_156776_", "_156777_", "_156778_", "_156779_", "_156780_", "_156781_",
  "_156782_", "_156783_", "_156784_", "_156785_", "_156786_", "_156787_",
  "_156788_", "_156789_", "_156790_", "_156791_", "_156792_", "_156793_",
  "_156794_", "_156795_", "_156796_", "_156798_", "_156800_", "_156801_",
  "_156802_", "_156803_", "_156804_", "_156805_", "_156806_", "_156807_",
  "_156808_", "_156809_", "_156810_", "_156811_", "_156812_", "_156813_",
  "_156814_", "_156815_", "_156816_", "_156817_", "_156818_", "_156819_",
  "_156820_", "_156821_", "_156822_", "_156823_", "_156824_", "_156825_",
  "_156826_", "_156827_", "_156828_", "_156829_", "_156830_", "_156831_",
  "_156832_", "_156833_", "_156834_", "_156835_", "_156836_", "_156837_",
  "_156838_", "_156839_", "_156840_", "_156841_", "_156842_", "_156843_",
  "_156844_", "_156845_", "_156846_", "_156847_", "_156848_", "_156849_",
  "_156850_", "_156851_", "_156852_", "_156853_", "_156854_", "_156855_",
  "_156856_", "_156857_", "_156858_", "_156859_", "_156860_", "_156861_",
  "_156862_", "_156863_", "_156864_", "_156865_", "_156866_", "_156867_",
  "_156868_", "_156869_", "_156870_", "_156871_", "_156872_", "_156873_",
  "_156874_", "_156875_", "_156876_", "_156877_", "_156878_", "_156879_",
  "_156880_", "_156881_", "_156882_", "_156883_", "_156884_", "_156885_",
  "_156886_", "_156887_", "_156888_", "_156889_", "_156890_", "_156891_",
  "_156892_", "_156893_", "_156894_", "_156895_", "_156896_", "_156897_",
  "_156898_", "_156899_", "_156900_", "_156901_", "_156902_", "_156903_",
  "_156904_", "_156905_", "_156906_", "_156907_", "_156908_", "_156909_",
  "_156910_", "_156911_", "_156912_", "_156913_", "_156914_", "_156915_",
  "_156916_", "_156917_", "_156918_", "_156919_", "_156920_", "_156921_",
  "_156922_", "_156923_", "_156924_", "_156925_", "_156926_", "_156927_",
  "_156928_", "_156929_", "_156930_", "_156931_", "_156932_", "_156933_",
  "_156934_", "_156935_", "_156936_", "_156937_", "_156938_", "_156939_",
  "_156940_", "_156941_", "_156942_", "_156943_", "_156944_", "_156945_",
  "_156946_", "_156947_", "_156948_", "_156949_", "_156950_", "_156951_",
  "_156952_", "_156953_", "_156954_", "_156955_", "_156956_", "_156957_",
  "_156958_", "_156959_", "_156960_", "_156961_", "_156962_", "_156963_",
  "_156964_", "_156965_", "_156966_", "_156967_", "_156968_", "_156969_",
  "_157463_", "_157656_", "_164394_", "_164602_", "_165062_", "_166211_",
  "_167279_", "_168820_", "_170124_", "_170170_", "_170171_", "_170172_",
  "_170173_", "_170236_", "_170272_", "_170273_", "_170274_", "_170275_",
  "_170276_", "_170277_", "_170278_", "_170279_", "_170280_", "_170281_",
  "_170282_", "_170283_", "_170284_", "_170285_", "_170287_", "_170288_",
  "_170289_", "_170290_", "_170291_", "_170339_", "_170363_", "_170364_",
  "_170494_", "_171243_", "_171244_", "_171245_", "_171246_", "_171247_",
  "_171248_", "_171249_", "_171250_", "_171251_", "_171252_", "_171253_",
  "_171254_", "_171255_", "_171256_", "_171257_", "_171258_", "_171259_",
  "_171260_", "_171261_", "_171262_", "_171263_", "_171264_", "_171265_",
  "_171266_", "_171267_", "_171268_", "_171269_", "_171270_", "_171271_",
  "_171272_", "_171273_", "_171274_", "_171275_", "_171276_", "_171277_",
  "_171278_", "_171279_", "_171280_", "_171281_", "_171282_", "_171283_",
  "_171284_", "_171285_", "_171315_", "_171316_", "_171575_", "_171576_",
  "_171577_", "_171578_", "_171579_", "_171580_", "_171581_", "_173568_",
  "_173596_", "_174949_", "_177475_", "_178822_", "_178823_", "_178824_",
  "_178825_", "_178826_", "_178907_", "_178908_", "_178909_", "_178910_",
  "_178911_", "_178912_", "_178913_", "_178914_", "_178915_", "_178916_",
  "_178917_", "_178918_", "_178919_", "_178920_", "_178921_", "_178922_",
  "_178939_", "_178940_", "_178944_", "_178945_", "_178967_", "_178968_",
  "_180039_", "_180049_", "_180126_", "_180153_", "_180469_", "_180470_",
  "_180471_", "_180472_", "_180473_", "_180474_", "_181318_", "_181749_",
  "_183181_", "_183182_", "_183413_", "_184887_", "_184888_", "_184918_",
  "_184919_", "_184920_", "_184921_", "_184923_", "_184924_", "_184925_",
  "_184926_", "_184927_", "_184928_", "_184929_", "_184977_", "_184978_",
  "_185643_", "_185644_", "_189191_", "_189614_", "_190560_", "_190588_",
  "_190589_", "_190590_", "_190591_", "_190592_", "_191663_", "_192350_",
  "_194000_", "_194760_", "_194778_", "_195005_", "_195023_", "_198083_",
  "_198084_", "_198213_", "_198224_", "_198225_", "_198439_", "_198440_",
  "_201147_", "_201148_", "_201735_", "_203012_", "_203013_", "_203033_",
  "_203034_", "_205192_", "_205193_", "_205199_", "_205200_", "_205210_",
  "_205211_", "_205212_", "_205213_", "_205214_", "_207814_", "_207848_",
  "_207849_", "_209442_", "_209443_", "_210356_", "_210357_", "_210358_",
  "_210359_", "_210525_", "_210526_", "rebuffer12641", "rebuffer13474", "rebuffer13554",
  "rebuffer14523", "rebuffer15766", "rebuffer15768", "rebuffer15769", "rebuffer15773", "rebuffer15774",
  "rebuffer1599", "rebuffer1600", "rebuffer1659", "rebuffer16853", "rebuffer16854", "rebuffer17133",
  "rebuffer20159", "rebuffer20163", "rebuffer20208", "rebuffer20210", "rebuffer20211", "rebuffer20448",
  "rebuffer22890", "rebuffer22968", "rebuffer5091",
  # end swept gates
]
reason = "The ECO replaces the receive buffers' stale and frozen groups (88 registers) by a passed and a frozen flag for each slot (384 registers), which the clock tree loses and gains as sinks, clocks the new flops from 16 copies of leaf buffers, and removes the gates that fed only the replaced D pins or the removed registers; no other cell of the release moves."

# ============================================================================
# Size of the patch
# ============================================================================

# The patch copies 4,045 gates of cones and up to 969 inverters of register
# outputs, adds 384 scan flops and one gate at each of 12 D pins: 4,785
# cells on the release's database, where 625 of the inverters already
# stand. The stage adds 16 clock leaf buffers for the new flops, one buffer
# for each release net that the new logic reads (at most the 1,129 register
# outputs and ports of the cones and the 625 inverter outputs), and repair
# buffers for slew and hold, for which 500 are allowed: at most 7,055. The
# sweep removes the 88 registers and the 507 gates listed above. The nets
# rerouted are the nets that the patch and the stage add, the release nets
# whose pins changed, and nets whose wires crossed a new cell; the bound
# leaves about 8% over the ECO's first sign-off check.
[[goal]]
figure = "cells_added"
max    = 7055

[[goal]]
figure = "cells_removed"
max    = 595

[[goal]]
figure = "nets_rerouted"
max    = 11400
