# Engine top hce_top, ECO 1 (revision 2: the limit events register and the
# new identification constants) on the routed layout of release 1.2
# The same limits as hce_top.toml: the locked limits file, and the bump
# feed points that flow/scripts/top_bumps.tcl wrote at the 1.2 floorplan.
# The ECO's layout comes from flow/eco.mk (make eco-final).
include = ["signoff/hce_top.limits.toml", "flow/top/power_sources.toml"]

# The patched design description (RTL, bench, model cases) that make
# eco-src eco-cases write from eco/ (eco/eco.mk)
design = "build/eco/func/design.json"

# aclk is clk divided by two outside the engine, rising edges aligned
related_clocks = [["clk", "aclk"]]

# Layout files, as flow/eco.mk writes them
[files]
synth = "build/eco/synth/hce_top.v"
def = "build/eco/hce_top_eco1_final.def"
gds = "build/eco/hce_top_eco1_final.gds"

# Modes, the plan's section 1 item 3, as for the 1.2 top
[[mode]]
name = "func"
sdc = ["constraints/hce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hce_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hce_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hce_top_bist.sdc"]

# Memories, inside the partitions
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Pole partition, hardened at its own level and unchanged by the ECO
[[macro]]
name = "hce_pole"
lef = "build/pole/abstract/hce_pole.lef"
gds = "build/pole/hce_pole_final.gds"
lib = { slow = "build/pole/abstract/hce_pole_slow.lib", typical = "build/pole/abstract/hce_pole_typical.lib", fast = "build/pole/abstract/hce_pole_fast.lib" }
report = "build/signoff/hce_pole/report.json"

# Clock crossings, as for the 1.2 top; the ECO adds no crossing
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, asynchronous to tck; it clears the TAP registers directly, and the ASIC releases it with tms high, so each TAP register's next state equals its reset state"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_req_q*", "u_tap.bist_mode_q*"]
reason = "BIST start request level and BIST mode, tck to clk through two-flop synchronisers; the clk side starts a run on the request's rising edge"

[[crossing]]
scheme = "static"
from = ["u_tap.testctrl*"]
reason = "test control register (instance select, scan load mask, wrap_hold): written through the TAP before a scan or BIST run and static during it"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.running*", "u_mbist.done*", "u_mbist.fail*"]
reason = "BIST status, clk to tck through one two-flop synchroniser per bit; stable while read"

# Scan
[[inserted]]
# The scan enable buffer's input: holding it low holds scan_en low
hold = { "u_tap.u_scan_en_buf.u_buf/A" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the top chains are inserted and stitched in the flow, and the ECO stitches its new flip-flops into the nearest chain; the RTL ties scan_out[7:0] low, and the flow gates each chain end with scan_en"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the flow puts a DLLx1 lockup latch where a top chain passes between clk and aclk registers and at each chain end, which the statement of work, requirement 4, asks for; the ECO adds none"

# AXI4-Lite ports the register map does not use
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (2'b00) or SLVERR (2'b10) only (the specification, section AXI4-Lite registers), so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits [1:0] are ignored, and no register is wider than 16 bits (the specification, section AXI4-Lite registers), so a write's upper half is not stored"

# ECO_FROZEN_BEGIN
# Written by flow/scripts/eco_frozen.tcl (make eco-frozen) from the ECO's
# layout records; copy it here whole after a new ECO layout.
[frozen]
start = "build/top/hce_top_final.def"
keep = ["placement", "pins", "outline", "clock_tree"]
# The swept cells (765): logic that the changed end points
# no longer read, removed; and the new registers (21), which
# join the clock tree as sinks.
except = [
  "_20605_",
  "_20603_",
  "_20601_",
  "_20599_",
  "_20597_",
  "_20595_",
  "_20593_",
  "_20591_",
  "_20590_",
  "_20588_",
  "_20712_",
  "_20586_",
  "_20460_",
  "_20459_",
  "_16165_",
  "_16164_",
  "_16163_",
  "_16162_",
  "_16161_",
  "_16005_",
  "_16004_",
  "_16003_",
  "_16002_",
  "_16001_",
  "load_slew5495",
  "load_slew7949",
  "_15990_",
  "load_slew5942",
  "load_slew7948",
  "_15989_",
  "_15988_",
  "load_slew7947",
  "_15987_",
  "_15986_",
  "load_slew7946",
  "_15985_",
  "_15983_",
  "_15982_",
  "_15981_",
  "load_slew6017",
  "_15980_",
  "load_slew6050",
  "_15979_",
  "load_slew6009",
  "_15978_",
  "_15977_",
  "load_slew5740",
  "_15976_",
  "load_slew5767",
  "load_slew7945",
  "_15975_",
  "_15974_",
  "_15973_",
  "_15972_",
  "_15971_",
  "load_slew8052",
  "_15970_",
  "_15969_",
  "_15966_",
  "_15965_",
  "load_slew5928",
  "_15964_",
  "load_slew5990",
  "_15963_",
  "_15962_",
  "_15961_",
  "_15960_",
  "_15959_",
  "load_slew5872",
  "_15958_",
  "_15957_",
  "_15955_",
  "load_slew5168",
  "load_slew5393",
  "rebuffer896",
  "load_slew8480",
  "load_slew5267",
  "load_slew5410",
  "rebuffer2923",
  "rebuffer793",
  "load_slew5142",
  "_15954_",
  "_15950_",
  "load_slew5250",
  "load_slew5355",
  "load_slew8580",
  "rebuffer862",
  "load_slew5223",
  "rebuffer825",
  "load_slew5186",
  "_15949_",
  "_15948_",
  "_15947_",
  "_15946_",
  "_15945_",
  "load_slew6103",
  "_15944_",
  "_15943_",
  "_15942_",
  "_15941_",
  "_15940_",
  "_15939_",
  "_15938_",
  "_15937_",
  "load_slew8003",
  "_15926_",
  "_15925_",
  "_15924_",
  "_15920_",
  "_15916_",
  "_15912_",
  "_15908_",
  "_15907_",
  "_15906_",
  "load_slew6015",
  "_15905_",
  "load_slew6030",
  "_15904_",
  "_15903_",
  "load_slew7943",
  "_15902_",
  "load_slew8584",
  "load_slew8629",
  "load_slew5354",
  "load_slew8489",
  "rebuffer861",
  "load_slew5222",
  "load_slew5167",
  "_15899_",
  "_15898_",
  "load_slew5249",
  "load_slew5266",
  "rebuffer824",
  "load_slew5185",
  "_15897_",
  "load_slew5408",
  "rebuffer2322",
  "rebuffer792",
  "load_slew5141",
  "load_slew6359",
  "_15894_",
  "_15893_",
  "_15892_",
  "_15891_",
  "_15890_",
  "load_slew6014",
  "_15888_",
  "_15887_",
  "load_slew5248",
  "load_slew5265",
  "rebuffer823",
  "load_slew5184",
  "load_slew7942",
  "_15886_",
  "_15885_",
  "load_slew5353",
  "rebuffer860",
  "load_slew5221",
  "load_slew5166",
  "_15881_",
  "_15880_",
  "_15879_",
  "load_slew5303",
  "load_slew8578",
  "rebuffer791",
  "load_slew5140",
  "_15709_",
  "_15872_",
  "_15870_",
  "_15869_",
  "_15868_",
  "_15867_",
  "_15866_",
  "load_slew7941",
  "_15865_",
  "_15863_",
  "_15877_",
  "_15876_",
  "_15875_",
  "load_slew7783",
  "_15874_",
  "_15873_",
  "_15862_",
  "_15861_",
  "_15845_",
  "_15844_",
  "_15843_",
  "_15842_",
  "_15841_",
  "_15840_",
  "_15839_",
  "_15838_",
  "load_slew5938",
  "load_slew5927",
  "_15837_",
  "load_slew5897",
  "_15836_",
  "_15835_",
  "_15834_",
  "_15833_",
  "_15829_",
  "load_slew6370",
  "load_slew6369",
  "_15825_",
  "_15821_",
  "_15859_",
  "load_slew6033",
  "load_slew5977",
  "load_slew8051",
  "_15860_",
  "_15856_",
  "_15855_",
  "load_slew7789",
  "_15854_",
  "load_slew5352",
  "rebuffer859",
  "load_slew5220",
  "load_slew5302",
  "rebuffer790",
  "load_slew5139",
  "_15853_",
  "_15852_",
  "load_slew5247",
  "load_slew5264",
  "load_slew5263",
  "_15848_",
  "load_slew5183",
  "_15858_",
  "load_slew6044",
  "load_slew6053",
  "load_slew7940",
  "_15857_",
  "_15817_",
  "_15816_",
  "_15815_",
  "_15814_",
  "load_slew6043",
  "_15813_",
  "_15812_",
  "load_slew7939",
  "_15811_",
  "_15810_",
  "load_slew5392",
  "rebuffer895",
  "rebuffer2437",
  "load_slew6350",
  "_15809_",
  "load_slew5351",
  "rebuffer858",
  "load_slew5219",
  "load_slew5301",
  "rebuffer789",
  "load_slew5138",
  "_15808_",
  "_15791_",
  "load_slew5182",
  "_15806_",
  "_15805_",
  "_15804_",
  "_15803_",
  "_15802_",
  "_15801_",
  "_15800_",
  "_15799_",
  "_15798_",
  "load_slew6099",
  "_15797_",
  "_15796_",
  "_15795_",
  "_15794_",
  "_15793_",
  "_15792_",
  "_15789_",
  "_15788_",
  "_15787_",
  "_15786_",
  "_15785_",
  "_15784_",
  "_15783_",
  "_15782_",
  "_15781_",
  "load_slew5181",
  "load_slew7938",
  "_15778_",
  "_15777_",
  "load_slew5391",
  "rebuffer894",
  "load_slew6368",
  "_15775_",
  "load_slew5350",
  "rebuffer857",
  "load_slew5218",
  "load_slew5300",
  "load_slew8486",
  "rebuffer788",
  "load_slew5137",
  "_15774_",
  "_15773_",
  "_15772_",
  "_15771_",
  "_15770_",
  "_15769_",
  "_15768_",
  "_15767_",
  "_15766_",
  "_15765_",
  "_15764_",
  "_15763_",
  "_15762_",
  "_15758_",
  "_15754_",
  "_15750_",
  "_15746_",
  "_15745_",
  "_15744_",
  "_15743_",
  "load_slew6041",
  "_15742_",
  "_15741_",
  "_15740_",
  "_14496_",
  "load_slew7760",
  "_14495_",
  "max_length2772",
  "load_slew5262",
  "load_slew5261",
  "rebuffer2946",
  "load_slew6344",
  "load_slew7759",
  "_14487_",
  "load_slew5349",
  "rebuffer856",
  "load_slew5217",
  "load_slew5299",
  "rebuffer787",
  "load_slew5136",
  "_14482_",
  "_14481_",
  "load_slew5180",
  "_14465_",
  "_15739_",
  "_15738_",
  "_15737_",
  "_15736_",
  "_15735_",
  "_15734_",
  "_15733_",
  "_15732_",
  "_15731_",
  "load_slew6097",
  "_15730_",
  "_15729_",
  "_15728_",
  "_15724_",
  "_15720_",
  "_15716_",
  "load_slew7785",
  "_20711_",
  "_16160_",
  "_16159_",
  "_16158_",
  "_16157_",
  "_16156_",
  "_16155_",
  "_16154_",
  "_16153_",
  "_16152_",
  "_16151_",
  "_16150_",
  "load_slew8209",
  "rebuffer2977",
  "load_slew8032",
  "load_slew7198",
  "rebuffer1390",
  "load_slew8033",
  "rebuffer1785",
  "load_slew7936",
  "_16142_",
  "_16141_",
  "load_slew7796",
  "_16140_",
  "load_slew5397",
  "rebuffer902",
  "load_slew5273",
  "load_slew5252",
  "_16139_",
  "load_slew7795",
  "_16138_",
  "load_slew5308",
  "rebuffer799",
  "load_slew5148",
  "_16137_",
  "load_slew5334",
  "rebuffer831",
  "load_slew5192",
  "_16136_",
  "load_slew7794",
  "_16135_",
  "_16131_",
  "load_slew5407",
  "rebuffer869",
  "rebuffer2324",
  "load_slew5228",
  "_16128_",
  "_16124_",
  "_16120_",
  "_16119_",
  "_16118_",
  "load_slew6039",
  "_16117_",
  "_16116_",
  "_16115_",
  "load_slew6019",
  "_16114_",
  "_16113_",
  "_16112_",
  "_16111_",
  "_16110_",
  "_16109_",
  "_16108_",
  "_16107_",
  "load_slew5852",
  "_16106_",
  "_16105_",
  "load_slew5947",
  "load_slew5933",
  "_16104_",
  "_16103_",
  "_16102_",
  "load_slew8004",
  "_16101_",
  "_16092_",
  "_16095_",
  "_16094_",
  "load_slew5413",
  "rebuffer2930",
  "rebuffer868",
  "load_slew5227",
  "_16100_",
  "_16099_",
  "_16098_",
  "rebuffer901",
  "load_slew8577",
  "load_slew5272",
  "load_slew6375",
  "_16096_",
  "rebuffer830",
  "load_slew5191",
  "load_slew5307",
  "rebuffer798",
  "load_slew5147",
  "load_slew8468",
  "_16090_",
  "_16089_",
  "_16088_",
  "_16087_",
  "load_slew5973",
  "_16086_",
  "_16085_",
  "_16084_",
  "_16083_",
  "_16082_",
  "_16081_",
  "_16080_",
  "_16079_",
  "_16078_",
  "_16077_",
  "_16076_",
  "_16091_",
  "load_slew6038",
  "_16075_",
  "_14907_",
  "load_slew8213",
  "_14906_",
  "_14905_",
  "_14901_",
  "_14897_",
  "load_slew7931",
  "_14892_",
  "load_slew6076",
  "_14888_",
  "_14887_",
  "_14881_",
  "_14875_",
  "_14871_",
  "_14865_",
  "_14864_",
  "_14863_",
  "_14856_",
  "_14849_",
  "_14841_",
  "_14834_",
  "_14833_",
  "load_slew6037",
  "_14828_",
  "_14820_",
  "_14812_",
  "_14811_",
  "_14810_",
  "load_slew5412",
  "rebuffer2926",
  "load_slew5358",
  "rebuffer867",
  "_14807_",
  "_14806_",
  "load_slew5396",
  "rebuffer900",
  "load_slew8482",
  "load_slew5271",
  "load_slew6348",
  "_14804_",
  "load_slew5170",
  "load_slew5333",
  "rebuffer829",
  "load_slew5190",
  "load_slew5306",
  "rebuffer797",
  "load_slew5146",
  "_16074_",
  "_16073_",
  "_16072_",
  "load_slew6036",
  "load_slew7952",
  "_16071_",
  "load_slew7951",
  "_16070_",
  "_16060_",
  "_16059_",
  "_16058_",
  "_16057_",
  "load_slew6018",
  "_16056_",
  "_16055_",
  "_16054_",
  "_16053_",
  "_16052_",
  "_16051_",
  "_16050_",
  "_16049_",
  "_15727_",
  "_15726_",
  "_15725_",
  "_16048_",
  "_15715_",
  "_15721_",
  "_16047_",
  "load_slew5849",
  "load_slew7788",
  "_16046_",
  "_15723_",
  "_16069_",
  "_16068_",
  "_16067_",
  "load_slew7793",
  "_16063_",
  "load_slew5395",
  "rebuffer899",
  "load_slew8481",
  "load_slew5270",
  "_16061_",
  "rebuffer828",
  "load_slew5189",
  "load_slew7553",
  "load_slew5305",
  "rebuffer796",
  "load_slew5145",
  "_16066_",
  "load_slew5409",
  "rebuffer2721",
  "rebuffer866",
  "load_slew5226",
  "_15712_",
  "_15708_",
  "_15695_",
  "_15694_",
  "load_slew6057",
  "_15693_",
  "_15692_",
  "_15691_",
  "load_slew7887",
  "load_slew6087",
  "_15690_",
  "_15689_",
  "load_slew5925",
  "_15688_",
  "load_slew5909",
  "_15687_",
  "_15686_",
  "_15685_",
  "_15684_",
  "_15683_",
  "_15679_",
  "_15675_",
  "_15671_",
  "_15707_",
  "_15706_",
  "_15705_",
  "load_slew7763",
  "_15704_",
  "load_slew5179",
  "_15701_",
  "load_slew5246",
  "rebuffer892",
  "load_slew5260",
  "load_slew5259",
  "rebuffer2440",
  "load_slew6367",
  "load_slew7192",
  "rebuffer1378",
  "load_slew7782",
  "_15699_",
  "load_slew5348",
  "rebuffer855",
  "load_slew5216",
  "load_slew5298",
  "rebuffer786",
  "load_slew5135",
  "load_slew7937",
  "_15698_",
  "load_slew7762",
  "rebuffer1778",
  "load_slew7761",
  "_15697_",
  "load_slew7765",
  "_15696_",
  "load_slew6040",
  "load_slew8002",
  "load_slew7781",
  "_20725_",
  "_20724_",
  "_20722_",
  "_20720_",
  "_20718_",
  "_20716_",
  "_20715_",
  "_20500_",
  "_20499_",
  "_20458_",
  "_20104_",
  "_20103_",
  "_20102_",
  "_20100_",
  "_16260_",
  "_16258_",
  "_16256_",
  "_16045_",
  "_16044_",
  "_16015_",
  "_16014_",
  "_16013_",
  "_16012_",
  "load_slew5888",
  "load_slew7463",
  "_16011_",
  "_16010_",
  "_16009_",
  "load_slew7786",
  "_16008_",
  "load_slew7771",
  "load_slew7770",
  "_14883_",
  "_14882_",
  "_16007_",
  "load_slew5958",
  "_16006_",
  "_16043_",
  "_16042_",
  "load_slew5992",
  "load_slew7455",
  "load_slew5981",
  "_16041_",
  "_16040_",
  "load_slew7950",
  "_16039_",
  "_16038_",
  "_16037_",
  "load_slew7792",
  "_16036_",
  "load_slew7459",
  "_14859_",
  "_16034_",
  "load_slew7460",
  "_14861_",
  "load_slew7458",
  "_14857_",
  "_16032_",
  "load_slew5406",
  "load_slew5405",
  "rebuffer864",
  "load_slew5357",
  "rebuffer865",
  "load_slew5225",
  "load_slew7558",
  "load_slew7447",
  "_14475_",
  "_16029_",
  "_14852_",
  "_16025_",
  "_16021_",
  "load_slew6606",
  "_15956_",
  "load_slew7791",
  "_16020_",
  "load_slew5251",
  "rebuffer898",
  "load_slew5269",
  "load_slew7624",
  "load_slew6582",
  "_14489_",
  "_16018_",
  "_16017_",
  "load_slew5169",
  "load_slew5304",
  "rebuffer795",
  "load_slew5144",
  "load_slew8467",
  "_16016_",
  "rebuffer827",
  "load_slew5188",
  "_15666_",
  "_15665_",
  "load_slew8050",
  "_15664_",
  "_15663_",
  "load_slew6959",
  "rebuffer2439",
  "_15661_",
  "_15657_",
  "_15656_",
  "_15655_",
  "_15654_",
  "_15653_",
  "_15652_",
  "_15651_",
  "_15650_",
  "_15649_",
  "_15640_",
  "load_slew6343",
  "_15639_",
  "_15638_",
  "load_slew7472",
  "_15637_",
  "_15636_",
  "load_slew5830",
  "_15635_",
  "_15634_",
  "_15617_",
  "load_slew5245",
  "load_slew5258",
  "load_slew5257",
  "_15604_",
  "_15603_",
  "load_slew5404",
  "rebuffer785",
  "load_slew5297",
  "rebuffer784",
  "load_slew5134",
  "rebuffer822",
  "load_slew8574",
  "load_slew5178",
  "load_slew5165",
  "load_slew8583",
  "load_slew5347",
  "rebuffer854",
  "load_slew5215",
  "u_regs.limit_count[0]$_SDFF_PP0_",
  "u_regs.limit_count[1]$_SDFF_PP0_",
  "u_regs.limit_count[2]$_SDFF_PP0_",
  "u_regs.limit_count[3]$_SDFF_PP0_",
  "u_regs.limit_count[4]$_SDFF_PP0_",
  "u_regs.limit_count[5]$_SDFF_PP0_",
  "u_regs.limit_count[6]$_SDFF_PP0_",
  "u_regs.limit_count[7]$_SDFF_PP0_",
  "u_regs.limit_count[8]$_SDFF_PP0_",
  "u_regs.limit_count[9]$_SDFF_PP0_",
  "u_regs.limit_count[10]$_SDFF_PP0_",
  "u_regs.limit_count[11]$_SDFF_PP0_",
  "u_regs.limit_count[12]$_SDFF_PP0_",
  "u_regs.limit_count[13]$_SDFF_PP0_",
  "u_regs.limit_count[14]$_SDFF_PP0_",
  "u_regs.limit_count[15]$_SDFF_PP0_",
  "u_regs.hit_limit$_SDFFE_PP0P_",
  "u_regs.limit_low_flag$_SDFF_PP0_",
  "u_regs.limit_high_flag$_SDFF_PP0_",
  "u_pwl.limit_low$_SDFF_PP0_",
  "u_pwl.limit_high$_SDFF_PP0_",
]
reason = "ECO 1 (revision 2) removes the listed logic cells, which the rewired end points left without a load, and adds the listed registers of the limit events register, each hung on the nearest leaf of its clock's tree; no other cell, pin, outline edge or tree cell changes"

# ECO goals; the derivation is in flow/scripts/eco_frozen.tcl and runs/eco_1.rst
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_added"
max = 1398
[[goal]]
figure = "cells_removed"
max = 1540
[[goal]]
figure = "nets_rerouted"
max = 8422
# ECO_FROZEN_END
