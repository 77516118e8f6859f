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
# The swept cells (939): logic that the changed end points
# no longer read, removed; and the new registers (37), which
# join the clock tree as sinks.
except = [
  "_21699_",
  "_21698_",
  "_21448_",
  "_21447_",
  "_17341_",
  "_17340_",
  "_17339_",
  "_17321_",
  "_17320_",
  "_17319_",
  "load_slew5875",
  "rebuffer846",
  "load_slew5736",
  "load_slew5947",
  "rebuffer920",
  "load_slew5841",
  "rebuffer812",
  "load_slew5697",
  "_17318_",
  "load_slew7927",
  "_17316_",
  "load_slew5915",
  "load_slew5914",
  "rebuffer883",
  "_17315_",
  "load_slew8104",
  "_17314_",
  "_17338_",
  "_17337_",
  "_17336_",
  "_17335_",
  "_17334_",
  "_17333_",
  "_17332_",
  "_17331_",
  "_17330_",
  "_17329_",
  "_17328_",
  "_17327_",
  "_17326_",
  "load_slew6389",
  "_17325_",
  "_17324_",
  "_17323_",
  "_17322_",
  "_17523_",
  "_17522_",
  "_17521_",
  "_17520_",
  "_17519_",
  "_17518_",
  "_17517_",
  "_17516_",
  "_17515_",
  "_17312_",
  "load_slew8378",
  "_17311_",
  "_17289_",
  "_17288_",
  "_17287_",
  "_17286_",
  "_17285_",
  "_17284_",
  "_17283_",
  "_17282_",
  "load_slew8187",
  "_17281_",
  "load_slew6351",
  "_17280_",
  "_17310_",
  "_17309_",
  "_17308_",
  "_17307_",
  "_17304_",
  "_17303_",
  "_17302_",
  "_17301_",
  "_17300_",
  "_17299_",
  "_17298_",
  "_17297_",
  "_17296_",
  "_17295_",
  "_17293_",
  "load_slew5946",
  "rebuffer919",
  "load_slew5840",
  "rebuffer811",
  "_17292_",
  "load_slew5913",
  "load_slew5912",
  "rebuffer882",
  "load_slew5874",
  "load_slew5735",
  "load_slew7926",
  "_17291_",
  "_17290_",
  "_17279_",
  "load_slew8587",
  "_17278_",
  "_17277_",
  "_17276_",
  "_17275_",
  "_17274_",
  "_17273_",
  "_17272_",
  "_17271_",
  "_17269_",
  "load_slew5911",
  "load_slew5910",
  "rebuffer881",
  "load_slew7297",
  "_17270_",
  "load_slew5945",
  "load_slew5944",
  "rebuffer918",
  "load_slew5873",
  "rebuffer844",
  "_17265_",
  "load_slew5839",
  "rebuffer810",
  "load_slew5696",
  "_17264_",
  "_17263_",
  "_17262_",
  "_17261_",
  "_17260_",
  "_17259_",
  "_17258_",
  "_17257_",
  "_17256_",
  "_17255_",
  "_17254_",
  "_17253_",
  "_17252_",
  "_17251_",
  "_17250_",
  "_17249_",
  "_17248_",
  "_17247_",
  "_17246_",
  "_17245_",
  "_17244_",
  "load_slew8517",
  "_17243_",
  "_17242_",
  "_17241_",
  "_17240_",
  "_17239_",
  "_17238_",
  "_17236_",
  "load_slew8103",
  "_17235_",
  "_17234_",
  "_17233_",
  "_17232_",
  "_17231_",
  "_17230_",
  "_17227_",
  "_17228_",
  "_17229_",
  "_17226_",
  "_17225_",
  "_17218_",
  "load_slew5943",
  "rebuffer917",
  "load_slew5872",
  "rebuffer843",
  "load_slew5734",
  "_17217_",
  "_17216_",
  "_17213_",
  "load_slew5909",
  "rebuffer880",
  "load_slew8755",
  "load_slew5765",
  "_17220_",
  "_17222_",
  "_17221_",
  "_17224_",
  "_17223_",
  "_17219_",
  "load_slew5838",
  "rebuffer809",
  "load_slew6664",
  "_17212_",
  "load_slew8516",
  "_17211_",
  "_17207_",
  "_17206_",
  "_17205_",
  "_17204_",
  "_17203_",
  "_17202_",
  "_17188_",
  "_17187_",
  "_17186_",
  "_17185_",
  "_17184_",
  "_17183_",
  "_17182_",
  "_17181_",
  "_17180_",
  "_17179_",
  "_17210_",
  "_17201_",
  "_17200_",
  "load_slew5908",
  "rebuffer879",
  "load_slew5764",
  "load_slew5837",
  "rebuffer808",
  "_17199_",
  "load_slew5942",
  "load_slew5941",
  "rebuffer916",
  "load_slew5808",
  "_17195_",
  "_17194_",
  "load_slew8102",
  "_17193_",
  "_17192_",
  "load_slew5871",
  "rebuffer842",
  "_17190_",
  "load_slew6456",
  "_17189_",
  "_17209_",
  "_17208_",
  "_17178_",
  "load_slew8377",
  "_17177_",
  "_17176_",
  "_17175_",
  "_17174_",
  "_17173_",
  "_17172_",
  "_17171_",
  "_17170_",
  "load_slew5940",
  "rebuffer915",
  "load_slew5807",
  "load_slew6660",
  "_17169_",
  "load_slew5907",
  "rebuffer878",
  "load_slew5836",
  "rebuffer807",
  "load_slew5695",
  "load_slew8101",
  "_17168_",
  "_17167_",
  "load_slew8677",
  "load_slew5733",
  "_17165_",
  "_17164_",
  "_17163_",
  "_17162_",
  "_17161_",
  "_17160_",
  "_17159_",
  "_17158_",
  "_17157_",
  "_17156_",
  "_17155_",
  "_17154_",
  "_17153_",
  "_17152_",
  "_17151_",
  "_17150_",
  "_17149_",
  "_17148_",
  "_17147_",
  "_17146_",
  "_17145_",
  "_17144_",
  "_17143_",
  "_17142_",
  "_17141_",
  "_17140_",
  "_17139_",
  "load_slew5939",
  "rebuffer914",
  "load_slew5806",
  "load_slew6565",
  "load_slew6564",
  "_17138_",
  "load_slew5906",
  "rebuffer877",
  "load_slew5835",
  "rebuffer806",
  "load_slew7924",
  "_17137_",
  "load_slew5732",
  "_17136_",
  "_17135_",
  "_17134_",
  "_17133_",
  "_17132_",
  "_17131_",
  "_17130_",
  "_17129_",
  "_17127_",
  "_17126_",
  "_17125_",
  "_17124_",
  "_17123_",
  "_17122_",
  "_17121_",
  "_17120_",
  "_17119_",
  "_17118_",
  "_17117_",
  "_17116_",
  "_17115_",
  "_17114_",
  "_17113_",
  "_17112_",
  "_17111_",
  "_17110_",
  "_17109_",
  "_17108_",
  "_17107_",
  "_17105_",
  "load_slew5905",
  "rebuffer876",
  "load_slew5763",
  "load_slew5834",
  "rebuffer805",
  "load_slew5694",
  "_17106_",
  "load_slew8766",
  "load_slew5938",
  "rebuffer913",
  "load_slew5805",
  "load_slew6568",
  "load_slew7922",
  "_17104_",
  "load_slew5870",
  "rebuffer841",
  "load_slew5731",
  "_17103_",
  "load_slew7902",
  "_17102_",
  "_17101_",
  "_17100_",
  "_17099_",
  "_17098_",
  "_17097_",
  "_17096_",
  "_17095_",
  "_17094_",
  "_17093_",
  "_17092_",
  "_21487_",
  "_21486_",
  "_21446_",
  "_17514_",
  "_17513_",
  "_17512_",
  "_17511_",
  "_17510_",
  "_17509_",
  "load_slew8173",
  "_17508_",
  "load_slew8147",
  "rebuffer1733",
  "load_slew7897",
  "load_slew8724",
  "load_slew7896",
  "load_slew7706",
  "rebuffer1444",
  "load_slew7429",
  "load_slew8038",
  "_17507_",
  "load_slew8519",
  "_17506_",
  "_17498_",
  "_17497_",
  "_17496_",
  "load_slew6410",
  "load_slew6497",
  "_17495_",
  "load_slew7913",
  "_17494_",
  "_17503_",
  "_17502_",
  "_17501_",
  "_17500_",
  "load_slew6448",
  "_17499_",
  "_17504_",
  "_17505_",
  "_17493_",
  "_17492_",
  "load_slew5882",
  "rebuffer852",
  "load_slew5740",
  "load_slew5953",
  "rebuffer926",
  "load_slew5813",
  "load_slew7788",
  "rebuffer1681",
  "_17491_",
  "load_slew5922",
  "rebuffer889",
  "load_slew5770",
  "load_slew5849",
  "rebuffer818",
  "load_slew5701",
  "_17490_",
  "_17489_",
  "_17488_",
  "load_slew6499",
  "_17487_",
  "_17486_",
  "_17485_",
  "_17484_",
  "_17483_",
  "_17482_",
  "_17481_",
  "_17480_",
  "_17479_",
  "_17478_",
  "_17477_",
  "_17476_",
  "_17475_",
  "_17474_",
  "_17473_",
  "_17472_",
  "_17471_",
  "_17470_",
  "_17469_",
  "_17468_",
  "_17467_",
  "_17466_",
  "load_slew5881",
  "load_slew8760",
  "rebuffer851",
  "load_slew5739",
  "load_slew5848",
  "load_slew5847",
  "rebuffer817",
  "load_slew5700",
  "_17465_",
  "load_slew6801",
  "load_slew8767",
  "load_slew5952",
  "rebuffer925",
  "load_slew5812",
  "_17464_",
  "_17463_",
  "_17462_",
  "load_slew5921",
  "rebuffer888",
  "load_slew5769",
  "_17461_",
  "_17460_",
  "_17459_",
  "_17458_",
  "load_slew8380",
  "_17457_",
  "_17456_",
  "_17455_",
  "_17451_",
  "load_slew5951",
  "rebuffer924",
  "load_slew5811",
  "load_slew6701",
  "_17450_",
  "_17452_",
  "load_slew5880",
  "rebuffer850",
  "load_slew5738",
  "load_slew5846",
  "load_slew5845",
  "rebuffer816",
  "load_slew5699",
  "_17446_",
  "_17447_",
  "_17449_",
  "_17454_",
  "_17453_",
  "load_slew5920",
  "rebuffer887",
  "load_slew5768",
  "load_slew7904",
  "load_slew7925",
  "_17166_",
  "_17445_",
  "_17444_",
  "_17443_",
  "_17442_",
  "_17441_",
  "_17440_",
  "_17439_",
  "_17438_",
  "_17437_",
  "_17436_",
  "_17435_",
  "_17434_",
  "_17433_",
  "_17432_",
  "load_slew6366",
  "_17431_",
  "_17430_",
  "_17429_",
  "load_slew8581",
  "_17428_",
  "_17427_",
  "_17426_",
  "_17425_",
  "_17424_",
  "_17423_",
  "_17422_",
  "load_slew5879",
  "load_slew5878",
  "rebuffer849",
  "load_slew5737",
  "load_slew5844",
  "rebuffer815",
  "load_slew5698",
  "_17421_",
  "load_slew5950",
  "rebuffer923",
  "load_slew5810",
  "_17420_",
  "_17419_",
  "_17418_",
  "_17417_",
  "_17416_",
  "load_slew5919",
  "rebuffer886",
  "load_slew5767",
  "_17415_",
  "load_slew6461",
  "_17409_",
  "_17408_",
  "load_slew6401",
  "_17407_",
  "_17406_",
  "_17405_",
  "_17404_",
  "_17403_",
  "_17402_",
  "_17401_",
  "_17400_",
  "_17412_",
  "_17411_",
  "_17410_",
  "_17414_",
  "_17413_",
  "rebuffer1679",
  "_17399_",
  "load_slew8379",
  "_17398_",
  "_17397_",
  "_17396_",
  "_17395_",
  "_17394_",
  "_17393_",
  "load_slew7906",
  "load_slew7907",
  "_17392_",
  "_17391_",
  "load_slew7923",
  "_17128_",
  "_17390_",
  "_17389_",
  "_17388_",
  "load_slew8151",
  "_17387_",
  "_17386_",
  "rebuffer1740",
  "rebuffer1739",
  "_17385_",
  "_17384_",
  "_17383_",
  "load_slew7918",
  "_17382_",
  "load_slew8062",
  "rebuffer1741",
  "load_slew8063",
  "_17381_",
  "_17380_",
  "_17379_",
  "_17378_",
  "load_slew8061",
  "rebuffer1737",
  "load_slew8150",
  "rebuffer1750",
  "_17377_",
  "_17376_",
  "_17375_",
  "load_slew8060",
  "_17374_",
  "load_slew7619",
  "load_slew5949",
  "rebuffer922",
  "load_slew5809",
  "load_slew7292",
  "load_slew6700",
  "_17373_",
  "rebuffer1442",
  "_17372_",
  "load_slew8762",
  "load_slew5877",
  "rebuffer848",
  "load_slew5843",
  "rebuffer814",
  "load_slew7737",
  "_17371_",
  "load_slew5918",
  "load_slew5917",
  "rebuffer885",
  "_17370_",
  "_17369_",
  "load_slew8039",
  "_17368_",
  "_17367_",
  "_17366_",
  "rebuffer1756",
  "_17365_",
  "load_slew7628",
  "load_slew7915",
  "rebuffer1755",
  "_17364_",
  "load_slew7912",
  "rebuffer1753",
  "load_slew7910",
  "_17363_",
  "_17362_",
  "_17361_",
  "_17360_",
  "_17359_",
  "load_slew7630",
  "load_slew7921",
  "rebuffer1757",
  "_17358_",
  "load_slew7917",
  "_17357_",
  "_17356_",
  "_17237_",
  "load_slew7905",
  "rebuffer1738",
  "_17355_",
  "load_slew7903",
  "load_slew8093",
  "_17354_",
  "_17353_",
  "load_slew7919",
  "_17352_",
  "_17351_",
  "_17350_",
  "load_slew7295",
  "_17349_",
  "load_slew5916",
  "rebuffer884",
  "load_slew5766",
  "load_slew7739",
  "_17348_",
  "_17347_",
  "_17346_",
  "rebuffer1443",
  "_17294_",
  "_17345_",
  "_17344_",
  "load_slew5876",
  "rebuffer847",
  "load_slew5842",
  "rebuffer813",
  "_17343_",
  "load_slew5948",
  "rebuffer921",
  "load_slew6699",
  "_17342_",
  "load_slew7898",
  "_16885_",
  "_17091_",
  "load_slew8515",
  "_17090_",
  "load_slew8719",
  "rebuffer1678",
  "_17079_",
  "_17078_",
  "_17077_",
  "rebuffer1758",
  "_17076_",
  "load_slew7920",
  "_17075_",
  "_17074_",
  "_17073_",
  "_17072_",
  "load_slew8100",
  "_17071_",
  "load_slew7293",
  "_17070_",
  "_17069_",
  "_17068_",
  "_17067_",
  "_17066_",
  "rebuffer1742",
  "_17065_",
  "load_slew7629",
  "_17064_",
  "_17063_",
  "_17062_",
  "_17047_",
  "_17061_",
  "_17060_",
  "load_slew8099",
  "_17059_",
  "_17058_",
  "load_slew7916",
  "_17057_",
  "load_slew8098",
  "_17056_",
  "_17055_",
  "_17054_",
  "_17053_",
  "_17052_",
  "load_slew7914",
  "_17051_",
  "_17050_",
  "load_slew6491",
  "load_slew7627",
  "_17049_",
  "load_slew7626",
  "_17048_",
  "_17046_",
  "rebuffer1754",
  "_17045_",
  "_17044_",
  "_17043_",
  "load_slew7911",
  "_17042_",
  "_17041_",
  "_17040_",
  "load_slew7296",
  "_17039_",
  "_17038_",
  "_17037_",
  "load_slew7909",
  "_17036_",
  "_17035_",
  "load_slew7908",
  "_17034_",
  "_17033_",
  "_17032_",
  "_17031_",
  "_17030_",
  "load_slew8097",
  "_17029_",
  "_17028_",
  "load_slew8096",
  "_17027_",
  "_17026_",
  "load_slew8095",
  "_17025_",
  "_17024_",
  "_17023_",
  "load_slew7625",
  "_17022_",
  "load_slew7791",
  "rebuffer1686",
  "load_slew7789",
  "load_slew8094",
  "_17021_",
  "_17020_",
  "_17019_",
  "_17018_",
  "_17017_",
  "load_slew7624",
  "_17016_",
  "_17015_",
  "_17014_",
  "_17013_",
  "load_slew7623",
  "_17012_",
  "_17011_",
  "_17010_",
  "_17009_",
  "load_slew7622",
  "_17008_",
  "load_slew7790",
  "rebuffer1685",
  "_17007_",
  "_17006_",
  "load_slew7621",
  "_17005_",
  "_17004_",
  "_17003_",
  "rebuffer1752",
  "_17002_",
  "_17001_",
  "_17000_",
  "rebuffer1684",
  "_16999_",
  "_16998_",
  "rebuffer1683",
  "_16997_",
  "_16996_",
  "load_slew7294",
  "_16995_",
  "_16994_",
  "load_slew7620",
  "_16993_",
  "rebuffer1751",
  "_16992_",
  "_16991_",
  "load_slew7901",
  "_16990_",
  "_16989_",
  "_16988_",
  "_16987_",
  "_16986_",
  "_16985_",
  "_16984_",
  "rebuffer1736",
  "_16890_",
  "_16886_",
  "_16889_",
  "_16983_",
  "_16982_",
  "load_slew5937",
  "load_slew5936",
  "rebuffer912",
  "_16981_",
  "load_slew6567",
  "load_slew6827",
  "_16980_",
  "load_slew6193",
  "_16979_",
  "load_slew5904",
  "rebuffer875",
  "rebuffer1571",
  "_16978_",
  "load_slew7738",
  "rebuffer1570",
  "_16977_",
  "load_slew5833",
  "rebuffer804",
  "rebuffer1569",
  "_16976_",
  "load_slew7899",
  "_16898_",
  "load_slew7618",
  "_16897_",
  "_16896_",
  "_16895_",
  "load_slew5730",
  "load_slew7736",
  "load_slew7291",
  "_16894_",
  "load_slew7617",
  "_16893_",
  "_16892_",
  "_16891_",
  "_16888_",
  "_16887_",
  "rebuffer1677",
  "_16884_",
  "_16883_",
  "_16879_",
  "load_slew5935",
  "rebuffer911",
  "load_slew5804",
  "_16876_",
  "_16875_",
  "load_slew5832",
  "load_slew5831",
  "rebuffer803",
  "load_slew5869",
  "rebuffer840",
  "load_slew5729",
  "load_slew5903",
  "load_slew5902",
  "rebuffer874",
  "_16862_",
  "_16848_",
  "_16847_",
  "_16846_",
  "_16845_",
  "_16844_",
  "_16843_",
  "_16837_",
  "_16836_",
  "_16835_",
  "_16834_",
  "_16833_",
  "_16832_",
  "load_slew7616",
  "_16831_",
  "_16829_",
  "_16827_",
  "load_slew6809",
  "_16828_",
  "_16830_",
  "load_slew6803",
  "_16821_",
  "_16826_",
  "_16824_",
  "load_slew6670",
  "_16823_",
  "load_slew7104",
  "_16822_",
  "_16825_",
  "_16820_",
  "_16819_",
  "_16818_",
  "_16817_",
  "load_slew6746",
  "_16816_",
  "load_slew6808",
  "_16815_",
  "_16814_",
  "_16813_",
  "_16812_",
  "_16810_",
  "_16809_",
  "_16808_",
  "_16861_",
  "_16860_",
  "_16859_",
  "_16858_",
  "_16857_",
  "_16856_",
  "_16855_",
  "_16854_",
  "_16853_",
  "_16852_",
  "_16811_",
  "_16851_",
  "_16850_",
  "_16807_",
  "_16849_",
  "_16867_",
  "load_slew6566",
  "_16865_",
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
max = 828
[[goal]]
figure = "cells_removed"
max = 1274
[[goal]]
figure = "nets_rerouted"
max = 7416
# ECO_FROZEN_END
