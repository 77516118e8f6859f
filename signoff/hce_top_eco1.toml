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

# Layout files, as flow/eco.mk writes them. synth is the spliced netlist
# (make eco-splice): the patched synthesis, with the base's logic kept at
# end points where a proof from reset allows it; the ECO copies from it.
[files]
synth = "build/eco/splice/hce_top.v"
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
# The swept cells (950): logic that the changed end points
# no longer read, removed; and the new registers (37), which
# join the clock tree as sinks.
except = [
  "_21683_",
  "_21682_",
  "_21431_",
  "_21429_",
  "_16203_",
  "_16202_",
  "load_slew8278",
  "_16201_",
  "_16183_",
  "_16182_",
  "_16181_",
  "rebuffer2386",
  "load_slew5388",
  "rebuffer2392",
  "load_slew5460",
  "load_slew8553",
  "load_slew5511",
  "rebuffer815",
  "load_slew5354",
  "load_slew8049",
  "_16180_",
  "_16179_",
  "load_slew6214",
  "_16177_",
  "load_slew5564",
  "rebuffer883",
  "load_slew5423",
  "load_slew5422",
  "load_slew5375",
  "load_slew7881",
  "_16176_",
  "_16198_",
  "_16197_",
  "_16196_",
  "_16195_",
  "_16194_",
  "_16193_",
  "_16192_",
  "_16191_",
  "_16190_",
  "_16189_",
  "_16188_",
  "_16187_",
  "_16186_",
  "_16185_",
  "load_slew5741",
  "_16184_",
  "_16200_",
  "_16199_",
  "_16417_",
  "_16416_",
  "_16415_",
  "_16414_",
  "_16413_",
  "_16412_",
  "_16411_",
  "_16410_",
  "_16409_",
  "_16171_",
  "_16170_",
  "_16169_",
  "_16168_",
  "_16167_",
  "_16166_",
  "_16165_",
  "load_slew7962",
  "_16164_",
  "_16163_",
  "_16162_",
  "_16161_",
  "_16160_",
  "_16159_",
  "load_slew8048",
  "_16158_",
  "_16157_",
  "_16156_",
  "_16154_",
  "_16153_",
  "_16152_",
  "_16151_",
  "_16150_",
  "_16149_",
  "load_slew5691",
  "_16148_",
  "_16147_",
  "_16146_",
  "_16145_",
  "_16143_",
  "rebuffer916",
  "load_slew5459",
  "load_slew5510",
  "rebuffer814",
  "load_slew5353",
  "_16142_",
  "load_slew5563",
  "rebuffer882",
  "load_slew5421",
  "rebuffer846",
  "load_slew8451",
  "load_slew5387",
  "_16141_",
  "_16140_",
  "_16139_",
  "_16138_",
  "_16137_",
  "_16136_",
  "_16135_",
  "_16134_",
  "_16133_",
  "_16132_",
  "_16131_",
  "_16130_",
  "_16129_",
  "_16128_",
  "_16127_",
  "_16126_",
  "_16125_",
  "_16124_",
  "_16121_",
  "load_slew6213",
  "_16119_",
  "load_slew6212",
  "load_slew6211",
  "_16115_",
  "load_slew6210",
  "load_slew6209",
  "_16111_",
  "_16107_",
  "_16105_",
  "_16104_",
  "_16103_",
  "_16102_",
  "_16097_",
  "load_slew5612",
  "rebuffer2385",
  "load_slew5605",
  "load_slew2790",
  "load_slew7880",
  "_16100_",
  "load_slew5562",
  "rebuffer881",
  "load_slew5420",
  "load_slew5374",
  "_16101_",
  "load_slew5442",
  "load_slew5458",
  "rebuffer845",
  "load_slew8450",
  "load_slew5386",
  "_16106_",
  "_16094_",
  "_16093_",
  "_16076_",
  "_16075_",
  "_16074_",
  "_16073_",
  "_16072_",
  "_16071_",
  "_16070_",
  "_16069_",
  "_16068_",
  "_16067_",
  "_16066_",
  "_16065_",
  "_16064_",
  "load_slew5641",
  "_16063_",
  "_16062_",
  "_16092_",
  "_16061_",
  "_16090_",
  "_16091_",
  "_16089_",
  "_16088_",
  "_16087_",
  "_16086_",
  "_16085_",
  "load_slew5441",
  "load_slew5457",
  "rebuffer844",
  "load_slew5385",
  "_16079_",
  "load_slew6208",
  "load_slew6207",
  "load_slew5609",
  "rebuffer812",
  "load_slew5602",
  "rebuffer2384",
  "_16084_",
  "_16083_",
  "_16080_",
  "load_slew5561",
  "load_slew5560",
  "rebuffer880",
  "load_slew5419",
  "_16060_",
  "load_slew8277",
  "_16059_",
  "_16058_",
  "_16055_",
  "_16054_",
  "_16053_",
  "_16052_",
  "_16051_",
  "_16044_",
  "_16043_",
  "_16042_",
  "_16056_",
  "_16050_",
  "_16049_",
  "_16048_",
  "_16046_",
  "_16045_",
  "_16057_",
  "_16041_",
  "_16040_",
  "_16039_",
  "_16038_",
  "_16037_",
  "load_slew7961",
  "_16036_",
  "_16035_",
  "rebuffer915",
  "load_slew8466",
  "load_slew5456",
  "load_slew5455",
  "_16034_",
  "_16031_",
  "load_slew5559",
  "rebuffer879",
  "load_slew5509",
  "rebuffer811",
  "load_slew5352",
  "_16030_",
  "_16029_",
  "_16028_",
  "_16027_",
  "_16026_",
  "_16025_",
  "_16024_",
  "_16023_",
  "_16022_",
  "_16021_",
  "_16020_",
  "load_slew7960",
  "_16019_",
  "_16018_",
  "load_slew7258",
  "rebuffer914",
  "load_slew8454",
  "load_slew5454",
  "rebuffer2488",
  "load_slew6301",
  "load_slew6300",
  "_16017_",
  "load_slew5558",
  "rebuffer878",
  "load_slew5418",
  "load_slew5508",
  "rebuffer810",
  "load_slew8447",
  "load_slew5351",
  "_16016_",
  "_16015_",
  "_16012_",
  "_16011_",
  "_16010_",
  "_16009_",
  "_16008_",
  "_16007_",
  "_16006_",
  "_16005_",
  "_16004_",
  "_16003_",
  "_16002_",
  "_16001_",
  "_16000_",
  "_15999_",
  "_15998_",
  "load_slew8276",
  "_15997_",
  "_15996_",
  "_15995_",
  "_15994_",
  "_15993_",
  "_15992_",
  "_15991_",
  "_15990_",
  "load_slew5716",
  "_15989_",
  "_15988_",
  "_15987_",
  "load_slew5750",
  "_15986_",
  "_15985_",
  "_15984_",
  "_15983_",
  "_15982_",
  "_15981_",
  "_15977_",
  "load_slew7959",
  "_15976_",
  "_15975_",
  "load_slew5453",
  "load_slew5452",
  "rebuffer2487",
  "_15974_",
  "load_slew5557",
  "rebuffer877",
  "load_slew5507",
  "rebuffer809",
  "load_slew5350",
  "_15973_",
  "_15972_",
  "_15980_",
  "_15979_",
  "_15978_",
  "load_slew5845",
  "_15969_",
  "_15968_",
  "_15967_",
  "_15966_",
  "_15965_",
  "_15964_",
  "load_slew7958",
  "_15963_",
  "_15962_",
  "load_slew5592",
  "rebuffer912",
  "_15961_",
  "load_slew8552",
  "load_slew5556",
  "rebuffer876",
  "load_slew5506",
  "load_slew8547",
  "rebuffer808",
  "load_slew5349",
  "_15960_",
  "load_slew7879",
  "load_slew5494",
  "_15958_",
  "_15957_",
  "_15956_",
  "_15955_",
  "_15954_",
  "_15953_",
  "_15952_",
  "_15951_",
  "_15950_",
  "_15949_",
  "_15948_",
  "_15947_",
  "_15946_",
  "_15945_",
  "_15944_",
  "_15943_",
  "_15942_",
  "_15941_",
  "_15940_",
  "_21470_",
  "_21469_",
  "_21428_",
  "_16408_",
  "_16407_",
  "_16406_",
  "_16405_",
  "_16404_",
  "_16403_",
  "load_slew8003",
  "rebuffer2333",
  "load_slew8199",
  "_16402_",
  "rebuffer2625",
  "load_slew8132",
  "load_slew7825",
  "rebuffer2588",
  "load_slew7362",
  "rebuffer1402",
  "load_slew6881",
  "_16400_",
  "_16399_",
  "_16398_",
  "_16397_",
  "_16395_",
  "load_slew5542",
  "rebuffer852",
  "rebuffer922",
  "load_slew5468",
  "load_slew5467",
  "load_slew7257",
  "load_slew5376",
  "load_slew7885",
  "_16393_",
  "load_slew5568",
  "load_slew5567",
  "rebuffer889",
  "load_slew5425",
  "load_slew5517",
  "rebuffer821",
  "load_slew8448",
  "load_slew5360",
  "_16394_",
  "_16392_",
  "load_slew5811",
  "_16396_",
  "_16391_",
  "_16390_",
  "_16389_",
  "_16388_",
  "_16387_",
  "_16386_",
  "_16385_",
  "_16384_",
  "_16383_",
  "_16382_",
  "_16381_",
  "load_slew8153",
  "_16374_",
  "_16373_",
  "_16369_",
  "load_slew5611",
  "rebuffer888",
  "load_slew5604",
  "rebuffer2391",
  "_16366_",
  "_16362_",
  "_16358_",
  "_16357_",
  "_16356_",
  "load_slew5541",
  "rebuffer851",
  "load_slew5394",
  "load_slew5393",
  "load_slew5516",
  "rebuffer820",
  "load_slew5359",
  "load_slew7884",
  "_16355_",
  "rebuffer921",
  "load_slew5466",
  "_16380_",
  "_16379_",
  "_16376_",
  "_16377_",
  "_16378_",
  "_16375_",
  "_16354_",
  "_16353_",
  "_16352_",
  "_16351_",
  "_16350_",
  "_16349_",
  "_16344_",
  "_16345_",
  "_16348_",
  "_16347_",
  "_16346_",
  "_16343_",
  "_16342_",
  "_16341_",
  "_16338_",
  "_16337_",
  "_16339_",
  "_16340_",
  "_16322_",
  "_16321_",
  "load_slew5829",
  "_16320_",
  "_16319_",
  "_16318_",
  "_16317_",
  "_16316_",
  "_16315_",
  "_16314_",
  "_16313_",
  "_16325_",
  "_16324_",
  "_16323_",
  "_16336_",
  "_16330_",
  "_16329_",
  "load_slew5615",
  "rebuffer2390",
  "load_slew5566",
  "rebuffer887",
  "_16326_",
  "_16335_",
  "_16334_",
  "_16333_",
  "rebuffer920",
  "load_slew8551",
  "load_slew5465",
  "load_slew5464",
  "_16332_",
  "load_slew6154",
  "_16331_",
  "rebuffer850",
  "load_slew5392",
  "load_slew8554",
  "load_slew5515",
  "rebuffer819",
  "load_slew5358",
  "_16312_",
  "_16311_",
  "_16293_",
  "_16292_",
  "_16291_",
  "_16290_",
  "_16289_",
  "_16288_",
  "_16287_",
  "_16286_",
  "_16285_",
  "_16284_",
  "_16308_",
  "_16307_",
  "_16306_",
  "_16305_",
  "_16304_",
  "_16303_",
  "_14653_",
  "load_slew7883",
  "_16302_",
  "load_slew5610",
  "rebuffer886",
  "load_slew5603",
  "rebuffer2389",
  "_16301_",
  "rebuffer919",
  "load_slew8457",
  "load_slew5463",
  "_16300_",
  "load_slew5969",
  "_16299_",
  "rebuffer849",
  "load_slew5391",
  "load_slew5514",
  "rebuffer818",
  "load_slew5357",
  "_16296_",
  "_16295_",
  "_16294_",
  "_16310_",
  "_16309_",
  "_16283_",
  "_16282_",
  "_16281_",
  "_16260_",
  "_16278_",
  "_16261_",
  "rebuffer1752",
  "_16267_",
  "_16266_",
  "rebuffer918",
  "load_slew8456",
  "load_slew5462",
  "_16265_",
  "load_slew5968",
  "_16264_",
  "load_slew5540",
  "rebuffer848",
  "load_slew5390",
  "load_slew5513",
  "rebuffer817",
  "load_slew5356",
  "_16259_",
  "_16258_",
  "_16257_",
  "_16256_",
  "_16255_",
  "_16254_",
  "_16253_",
  "_16252_",
  "load_slew5827",
  "_16251_",
  "load_slew7862",
  "_16250_",
  "_16249_",
  "_16248_",
  "_16247_",
  "_16246_",
  "_16245_",
  "_16244_",
  "load_slew7617",
  "_16047_",
  "_16280_",
  "_16279_",
  "_16277_",
  "load_slew5614",
  "rebuffer2388",
  "rebuffer885",
  "load_slew5424",
  "load_slew5892",
  "_15959_",
  "_16243_",
  "_16242_",
  "_16241_",
  "_16240_",
  "load_slew7877",
  "load_slew7876",
  "load_slew7918",
  "rebuffer1753",
  "_16239_",
  "load_slew7639",
  "rebuffer1729",
  "load_slew7875",
  "_16238_",
  "rebuffer1796",
  "load_slew7925",
  "rebuffer1795",
  "_16237_",
  "load_slew7629",
  "_16236_",
  "_16235_",
  "_16234_",
  "_16230_",
  "load_slew5613",
  "rebuffer2387",
  "load_slew5565",
  "rebuffer884",
  "load_slew7716",
  "_16227_",
  "load_slew7254",
  "_16223_",
  "_16219_",
  "_16144_",
  "_16218_",
  "rebuffer1751",
  "_16217_",
  "load_slew7718",
  "load_slew5539",
  "rebuffer847",
  "load_slew5389",
  "load_slew7255",
  "load_slew5512",
  "rebuffer816",
  "load_slew5355",
  "load_slew7715",
  "rebuffer1592",
  "load_slew7882",
  "_16216_",
  "rebuffer917",
  "load_slew8455",
  "load_slew5461",
  "_16215_",
  "load_slew5967",
  "_16214_",
  "_16213_",
  "load_slew7867",
  "_16212_",
  "rebuffer1791",
  "_16211_",
  "load_slew7924",
  "rebuffer1790",
  "_16210_",
  "load_slew7922",
  "rebuffer1788",
  "load_slew7621",
  "load_slew7861",
  "_16209_",
  "_16208_",
  "_16207_",
  "load_slew7860",
  "_16206_",
  "rebuffer1746",
  "rebuffer1747",
  "load_slew7923",
  "_16205_",
  "load_slew7632",
  "rebuffer1794",
  "rebuffer1793",
  "_16204_",
  "load_slew7917",
  "rebuffer1744",
  "load_slew7916",
  "rebuffer1743",
  "load_slew7859",
  "_15939_",
  "load_slew7857",
  "load_slew7957",
  "_15938_",
  "load_slew7878",
  "_15937_",
  "_15936_",
  "_15935_",
  "_15934_",
  "load_slew7260",
  "_15933_",
  "load_slew7640",
  "_15932_",
  "_15931_",
  "load_slew7614",
  "_14652_",
  "_15930_",
  "_15929_",
  "_15928_",
  "_15927_",
  "load_slew7638",
  "_15926_",
  "load_slew7637",
  "_15925_",
  "load_slew7636",
  "_15924_",
  "_15923_",
  "load_slew7956",
  "_15922_",
  "_15921_",
  "load_slew7259",
  "_15920_",
  "load_slew5591",
  "rebuffer911",
  "load_slew5451",
  "rebuffer1686",
  "_15919_",
  "load_slew6297",
  "load_slew7361",
  "rebuffer1400",
  "_15918_",
  "_15917_",
  "rebuffer1594",
  "_15916_",
  "load_slew5555",
  "rebuffer875",
  "load_slew5417",
  "load_slew7717",
  "rebuffer1593",
  "_15915_",
  "load_slew5505",
  "rebuffer807",
  "load_slew5348",
  "load_slew7256",
  "_15914_",
  "_15913_",
  "_15912_",
  "load_slew7635",
  "_15910_",
  "load_slew7714",
  "rebuffer1590",
  "_15909_",
  "load_slew7634",
  "_15907_",
  "load_slew7633",
  "_15906_",
  "_14645_",
  "_15905_",
  "_15904_",
  "_15903_",
  "load_slew7253",
  "load_slew7631",
  "_15902_",
  "load_slew7630",
  "_15901_",
  "_15900_",
  "_15899_",
  "load_slew7955",
  "_15898_",
  "load_slew6880",
  "_15897_",
  "load_slew7874",
  "_15896_",
  "_15895_",
  "_15894_",
  "_15893_",
  "load_slew7873",
  "_15892_",
  "_15891_",
  "load_slew7872",
  "_15890_",
  "_15889_",
  "load_slew7871",
  "_15888_",
  "_15887_",
  "_15886_",
  "load_slew7869",
  "_15884_",
  "_15883_",
  "load_slew7870",
  "_15885_",
  "_15882_",
  "load_slew7868",
  "_15881_",
  "_15880_",
  "_15879_",
  "_15878_",
  "load_slew7440",
  "rebuffer1684",
  "rebuffer1681",
  "load_slew7866",
  "_15877_",
  "_15876_",
  "_15875_",
  "load_slew7628",
  "_15874_",
  "_15873_",
  "load_slew7865",
  "_15872_",
  "_15871_",
  "load_slew7627",
  "_15870_",
  "_15869_",
  "_15868_",
  "_15867_",
  "_15866_",
  "load_slew7864",
  "_15865_",
  "_15864_",
  "load_slew7626",
  "_15863_",
  "load_slew7863",
  "_15862_",
  "_15861_",
  "_15860_",
  "_15859_",
  "_15858_",
  "_15857_",
  "rebuffer1682",
  "load_slew7954",
  "_15856_",
  "rebuffer1745",
  "load_slew7625",
  "_15855_",
  "_15854_",
  "load_slew7624",
  "_15853_",
  "_15852_",
  "load_slew7623",
  "_15851_",
  "_15850_",
  "rebuffer1789",
  "_15849_",
  "_15848_",
  "load_slew7622",
  "_15847_",
  "_15846_",
  "_15845_",
  "_15844_",
  "rebuffer1683",
  "_15843_",
  "_15842_",
  "_15841_",
  "_15840_",
  "_15839_",
  "_15838_",
  "load_slew7620",
  "_15837_",
  "_15836_",
  "_15835_",
  "load_slew7619",
  "_15834_",
  "_14651_",
  "load_slew7618",
  "_15833_",
  "_15832_",
  "_15831_",
  "load_slew7252",
  "_15830_",
  "_14648_",
  "load_slew7858",
  "_15829_",
  "rebuffer1742",
  "_15828_",
  "_15827_",
  "_15826_",
  "_15825_",
  "_15824_",
  "_14646_",
  "_15823_",
  "_15822_",
  "_15821_",
  "_15817_",
  "load_slew6725",
  "rebuffer1394",
  "_15815_",
  "_15820_",
  "_15819_",
  "load_slew6234",
  "_15811_",
  "_15810_",
  "_15809_",
  "_15808_",
  "_15807_",
  "_15806_",
  "load_slew5833",
  "_15805_",
  "_15804_",
  "_15803_",
  "_15802_",
  "_15801_",
  "_15800_",
  "_15799_",
  "_15798_",
  "_15797_",
  "_15796_",
  "_15795_",
  "_15790_",
  "_15789_",
  "_15784_",
  "_15783_",
  "_15782_",
  "load_slew7251",
  "_15777_",
  "_15776_",
  "load_slew6423",
  "load_slew6623",
  "_15818_",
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
  "_15761_",
  "_15760_",
  "_15759_",
  "load_slew6498",
  "_15758_",
  "load_slew6508",
  "_15757_",
  "_15756_",
  "_15755_",
  "_15754_",
  "rebuffer1094",
  "rebuffer936",
  "load_slew6451",
  "_14650_",
  "_15753_",
  "load_slew6308",
  "load_slew6450",
  "_15752_",
  "load_slew5450",
  "_15749_",
  "_15748_",
  "load_slew5504",
  "rebuffer806",
  "load_slew8446",
  "load_slew5347",
  "rebuffer843",
  "load_slew5384",
  "load_slew8449",
  "load_slew5373",
  "load_slew5554",
  "load_slew5553",
  "rebuffer874",
  "load_slew8550",
  "load_slew5416",
  "load_slew5415",
  "u_regs.seg_rdata[0]$_SDFF_PP0_",
  "u_regs.seg_rdata[1]$_SDFF_PP0_",
  "u_regs.seg_rdata[2]$_SDFF_PP0_",
  "u_regs.seg_rdata[3]$_SDFF_PP0_",
  "u_regs.seg_rdata[4]$_SDFF_PP0_",
  "u_regs.seg_rdata[5]$_SDFF_PP0_",
  "u_regs.seg_rdata[6]$_SDFF_PP0_",
  "u_regs.seg_rdata[7]$_SDFF_PP0_",
  "u_regs.seg_rdata[8]$_SDFF_PP0_",
  "u_regs.seg_rdata[9]$_SDFF_PP0_",
  "u_regs.seg_rdata[10]$_SDFF_PP0_",
  "u_regs.seg_rdata[11]$_SDFF_PP0_",
  "u_regs.seg_rdata[12]$_SDFF_PP0_",
  "u_regs.seg_rdata[13]$_SDFF_PP0_",
  "u_regs.seg_rdata[14]$_SDFF_PP0_",
  "u_regs.seg_rdata[15]$_SDFF_PP0_",
  "u_regs.limit_count[0]$_SDFFE_PP0P_",
  "u_regs.limit_count[1]$_SDFFE_PP0P_",
  "u_regs.limit_count[2]$_SDFFE_PP0P_",
  "u_regs.limit_count[3]$_SDFFE_PP0P_",
  "u_regs.limit_count[4]$_SDFFE_PP0P_",
  "u_regs.limit_count[5]$_SDFFE_PP0P_",
  "u_regs.limit_count[6]$_SDFFE_PP0P_",
  "u_regs.limit_count[7]$_SDFFE_PP0P_",
  "u_regs.limit_count[8]$_SDFFE_PP0P_",
  "u_regs.limit_count[9]$_SDFFE_PP0P_",
  "u_regs.limit_count[10]$_SDFFE_PP0P_",
  "u_regs.limit_count[11]$_SDFFE_PP0P_",
  "u_regs.limit_count[12]$_SDFFE_PP0P_",
  "u_regs.limit_count[13]$_SDFFE_PP0P_",
  "u_regs.limit_count[14]$_SDFFE_PP0P_",
  "u_regs.limit_count[15]$_SDFFE_PP0P_",
  "u_regs.limit_low_flag$_SDFF_PP0_",
  "u_regs.limit_high_flag$_SDFF_PP0_",
  "u_regs.hit_limit$_SDFFE_PP0P_",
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
max = 851
[[goal]]
figure = "cells_removed"
max = 1335
[[goal]]
figure = "nets_rerouted"
max = 7557
# ECO_FROZEN_END
