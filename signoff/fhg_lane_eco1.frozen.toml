# Frozen classes of functional ECO 1 on the lane, written by flow/eco_frozen.py
# from the ECO's plan and cell record: regenerate it with make eco-frozen after the ECO changes.
[frozen]
start = "build/fhg_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO 1 adds 166 registers and the logic named eco1_*, with a leaf clock buffer for each group of new registers; 1554 cells that the change left dead are removed, and 47 kept cells on repaired paths are resized, 20 of which the legalizer moved"
except = [
  'eco1_*',
  'u_downlink.u_ingress.lt_slot_last[0]$_DFF_PP0_',
  'u_downlink.u_ingress.lt_slot_last[1]$_DFF_PP0_',
  'u_downlink.u_ingress.lt_slot_last[2]$_DFF_PP0_',
  'u_downlink.u_ingress.lt_slot_last[3]$_DFF_PP0_',
  'u_downlink.u_ingress.lt_slot_last[4]$_DFF_PP0_',
  'u_downlink.u_ingress.lt_slot_last[5]$_DFF_PP0_',
  'u_downlink.u_ingress.lt_slot_last[6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[0][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[0][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[0][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[0][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[0][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[0][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[0][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[0][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[10][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[10][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[10][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[10][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[10][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[10][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[10][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[10][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[11][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[11][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[11][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[11][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[11][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[11][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[11][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[11][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[12][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[12][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[12][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[12][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[12][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[12][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[12][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[12][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[13][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[13][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[13][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[13][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[13][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[13][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[13][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[13][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[14][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[14][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[14][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[14][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[14][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[14][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[14][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[14][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[15][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[15][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[15][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[15][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[15][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[15][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[15][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[15][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[1][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[1][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[1][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[1][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[1][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[1][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[1][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[1][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[2][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[2][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[2][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[2][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[2][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[2][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[2][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[2][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[3][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[3][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[3][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[3][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[3][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[3][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[3][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[3][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[4][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[4][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[4][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[4][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[4][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[4][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[4][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[4][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[5][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[5][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[5][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[5][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[5][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[5][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[5][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[5][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[6][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[6][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[6][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[6][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[6][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[6][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[6][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[6][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[7][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[7][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[7][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[7][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[7][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[7][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[7][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[7][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[8][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[8][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[8][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[8][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[8][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[8][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[8][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[8][7]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[9][0]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[9][1]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[9][2]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[9][3]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[9][4]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[9][5]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[9][6]$_DFF_PP0_',
  'u_downlink.u_ingress.offset_eff[9][7]$_DFF_PP0_',
  'u_downlink.u_ingress.packet_lead[0]$_DFF_PP0_',
  'u_downlink.u_ingress.packet_lead[1]$_DFF_PP0_',
  'u_downlink.u_ingress.packet_lead[2]$_DFF_PP0_',
  'u_downlink.u_ingress.packet_lead[3]$_DFF_PP0_',
  'u_downlink.u_ingress.packet_lead[4]$_DFF_PP0_',
  'u_downlink.u_ingress.packet_lead[5]$_DFF_PP0_',
  'u_downlink.u_ingress.packet_lead[6]$_DFF_PP0_',
  'u_downlink.u_ingress.packet_lead[7]$_DFF_PP0_',
  'u_downlink.u_ingress.packet_steps[0]$_DFFE_PP0P_',
  'u_downlink.u_ingress.packet_steps[1]$_DFFE_PP0P_',
  'u_downlink.u_ingress.packet_steps[2]$_DFFE_PP0P_',
  'u_downlink.u_ingress.packet_steps[3]$_DFFE_PP0P_',
  'u_downlink.u_ingress.packet_steps[4]$_DFFE_PP0P_',
  'u_downlink.u_ingress.packet_steps[5]$_DFFE_PP0P_',
  'u_downlink.u_ingress.s1_end_late$_DFF_PP0_',
  'u_downlink.u_ingress.s1_lead[0]$_DFF_PP0_',
  'u_downlink.u_ingress.s1_lead[1]$_DFF_PP0_',
  'u_downlink.u_ingress.s1_lead[2]$_DFF_PP0_',
  'u_downlink.u_ingress.s1_lead[3]$_DFF_PP0_',
  'u_downlink.u_ingress.s1_lead[4]$_DFF_PP0_',
  'u_downlink.u_ingress.s1_lead[5]$_DFF_PP0_',
  'u_downlink.u_ingress.s1_lead[6]$_DFF_PP0_',
  'u_downlink.u_ingress.s1_lead[7]$_DFF_PP0_',
  'u_downlink.u_ingress.s2_end_late$_DFFE_PP0P_',
  'u_downlink.u_slot_valid.lt_slot_last[0]$_DFF_PP0_',
  'u_downlink.u_slot_valid.lt_slot_last[1]$_DFF_PP0_',
  'u_downlink.u_slot_valid.lt_slot_last[2]$_DFF_PP0_',
  'u_downlink.u_slot_valid.lt_slot_last[3]$_DFF_PP0_',
  'u_downlink.u_slot_valid.lt_slot_last[4]$_DFF_PP0_',
  'u_downlink.u_slot_valid.lt_slot_last[5]$_DFF_PP0_',
  'u_downlink.u_slot_valid.lt_slot_last[6]$_DFF_PP0_',
  '_039554_',
  '_039562_',
  '_039563_',
  '_039565_',
  '_039566_',
  '_039568_',
  '_041388_',
  '_041389_',
  '_041392_',
  '_041393_',
  '_041395_',
  '_041396_',
  '_041400_',
  '_041401_',
  '_041403_',
  '_041404_',
  '_041406_',
  '_041407_',
  '_041409_',
  '_041410_',
  '_041412_',
  '_041413_',
  '_041415_',
  '_041416_',
  '_041419_',
  '_041420_',
  '_041423_',
  '_041424_',
  '_041426_',
  '_041427_',
  '_041429_',
  '_041430_',
  '_041431_',
  '_041434_',
  '_041435_',
  '_041438_',
  '_041439_',
  '_041441_',
  '_041442_',
  '_041443_',
  '_041444_',
  '_041445_',
  '_041446_',
  '_041449_',
  '_041450_',
  '_041451_',
  '_041452_',
  '_041453_',
  '_041455_',
  '_041456_',
  '_041457_',
  '_041458_',
  '_041459_',
  '_041460_',
  '_041463_',
  '_041464_',
  '_041466_',
  '_041467_',
  '_041470_',
  '_041471_',
  '_041473_',
  '_041474_',
  '_041475_',
  '_041477_',
  '_041478_',
  '_041481_',
  '_041482_',
  '_041485_',
  '_041486_',
  '_041487_',
  '_041488_',
  '_041489_',
  '_041490_',
  '_041492_',
  '_041493_',
  '_041494_',
  '_041495_',
  '_041496_',
  '_041499_',
  '_041500_',
  '_042290_',
  '_042298_',
  '_042307_',
  '_042314_',
  '_042315_',
  '_042316_',
  '_042317_',
  '_042320_',
  '_042322_',
  '_042325_',
  '_042328_',
  '_042329_',
  '_042330_',
  '_042331_',
  '_042332_',
  '_042333_',
  '_042334_',
  '_042335_',
  '_042336_',
  '_042367_',
  '_042368_',
  '_042369_',
  '_042370_',
  '_042371_',
  '_042372_',
  '_042373_',
  '_042374_',
  '_042375_',
  '_042376_',
  '_042377_',
  '_042378_',
  '_042379_',
  '_042380_',
  '_042381_',
  '_042382_',
  '_042383_',
  '_042384_',
  '_042385_',
  '_042386_',
  '_042387_',
  '_042388_',
  '_042389_',
  '_042390_',
  '_042391_',
  '_042392_',
  '_042393_',
  '_042394_',
  '_042395_',
  '_042396_',
  '_042397_',
  '_042398_',
  '_042399_',
  '_042400_',
  '_042401_',
  '_042402_',
  '_042403_',
  '_042404_',
  '_042405_',
  '_042406_',
  '_042407_',
  '_042408_',
  '_042409_',
  '_042410_',
  '_042411_',
  '_048916_',
  '_048918_',
  '_048919_',
  '_048920_',
  '_048921_',
  '_048922_',
  '_048923_',
  '_048924_',
  '_048925_',
  '_048926_',
  '_048951_',
  '_048952_',
  '_048953_',
  '_061238_',
  '_061283_',
  '_061326_',
  '_061492_',
  '_061534_',
  '_069367_',
  '_069368_',
  '_069369_',
  '_069370_',
  '_069371_',
  '_069372_',
  '_069373_',
  '_069375_',
  '_069376_',
  '_069378_',
  '_069379_',
  '_069380_',
  '_069381_',
  '_069382_',
  '_069423_',
  '_069424_',
  '_069427_',
  '_069428_',
  '_069430_',
  '_069431_',
  '_069432_',
  '_069433_',
  '_069434_',
  '_069457_',
  '_069458_',
  '_069460_',
  '_069461_',
  '_069462_',
  '_069463_',
  '_069464_',
  '_069475_',
  '_069476_',
  '_069477_',
  '_069478_',
  '_069480_',
  '_069496_',
  '_069497_',
  '_069498_',
  '_069499_',
  '_069500_',
  '_069506_',
  '_069507_',
  '_069508_',
  '_069509_',
  '_069510_',
  '_069511_',
  '_069516_',
  '_069517_',
  '_069518_',
  '_069519_',
  '_069530_',
  '_069531_',
  '_069532_',
  '_069533_',
  '_069537_',
  '_069538_',
  '_069539_',
  '_069541_',
  '_069546_',
  '_069547_',
  '_069548_',
  '_069549_',
  '_069550_',
  '_069558_',
  '_069559_',
  '_069560_',
  '_069568_',
  '_069569_',
  '_069570_',
  '_069571_',
  '_069576_',
  '_069577_',
  '_069578_',
  '_069579_',
  '_069580_',
  '_069581_',
  '_069583_',
  '_069584_',
  '_069585_',
  '_069586_',
  '_069590_',
  '_069591_',
  '_069592_',
  '_069593_',
  '_069598_',
  '_069599_',
  '_069600_',
  '_069603_',
  '_069604_',
  '_069605_',
  '_069606_',
  '_069610_',
  '_069611_',
  '_069612_',
  '_069613_',
  '_069614_',
  '_069615_',
  '_069617_',
  '_069624_',
  '_069625_',
  '_069626_',
  '_069639_',
  '_069640_',
  '_069641_',
  '_069648_',
  '_069649_',
  '_069650_',
  '_069654_',
  '_069655_',
  '_069656_',
  '_069664_',
  '_069665_',
  '_069666_',
  '_069676_',
  '_069677_',
  '_069678_',
  '_069684_',
  '_069685_',
  '_069687_',
  '_069693_',
  '_069694_',
  '_069698_',
  '_069699_',
  '_069700_',
  '_069706_',
  '_069707_',
  '_069708_',
  '_069714_',
  '_069715_',
  '_069716_',
  '_069717_',
  '_069719_',
  '_069721_',
  '_069722_',
  '_069723_',
  '_069726_',
  '_069727_',
  '_069728_',
  '_069735_',
  '_069736_',
  '_069737_',
  '_069742_',
  '_069743_',
  '_069744_',
  '_069748_',
  '_069749_',
  '_069750_',
  '_069751_',
  '_069753_',
  '_069759_',
  '_069760_',
  '_069761_',
  '_069768_',
  '_069769_',
  '_069770_',
  '_069774_',
  '_069775_',
  '_069776_',
  '_069777_',
  '_069778_',
  '_069781_',
  '_069782_',
  '_069783_',
  '_069784_',
  '_069785_',
  '_069786_',
  '_069793_',
  '_069802_',
  '_069803_',
  '_069804_',
  '_069816_',
  '_069817_',
  '_069818_',
  '_069823_',
  '_069824_',
  '_069825_',
  '_069830_',
  '_069831_',
  '_069832_',
  '_069838_',
  '_069839_',
  '_069840_',
  '_069846_',
  '_069847_',
  '_069848_',
  '_069852_',
  '_069853_',
  '_069861_',
  '_069862_',
  '_069863_',
  '_069864_',
  '_069865_',
  '_069866_',
  '_069867_',
  '_069870_',
  '_069871_',
  '_069872_',
  '_069878_',
  '_069879_',
  '_069882_',
  '_069883_',
  '_069884_',
  '_069886_',
  '_069887_',
  '_069889_',
  '_069890_',
  '_069893_',
  '_069894_',
  '_069895_',
  '_069900_',
  '_069901_',
  '_069902_',
  '_069903_',
  '_069904_',
  '_069905_',
  '_069906_',
  '_069907_',
  '_069908_',
  '_069909_',
  '_069912_',
  '_069913_',
  '_069914_',
  '_069919_',
  '_069920_',
  '_069921_',
  '_069923_',
  '_069924_',
  '_069925_',
  '_069926_',
  '_069927_',
  '_069928_',
  '_069929_',
  '_069930_',
  '_069935_',
  '_069936_',
  '_069937_',
  '_069941_',
  '_069942_',
  '_069948_',
  '_069949_',
  '_069950_',
  '_069952_',
  '_069953_',
  '_069955_',
  '_069956_',
  '_069957_',
  '_069960_',
  '_069961_',
  '_069962_',
  '_069967_',
  '_069968_',
  '_069969_',
  '_069974_',
  '_069975_',
  '_069976_',
  '_069978_',
  '_069979_',
  '_069980_',
  '_069981_',
  '_069986_',
  '_069987_',
  '_069988_',
  '_069992_',
  '_069993_',
  '_069994_',
  '_069998_',
  '_069999_',
  '_070000_',
  '_070001_',
  '_070003_',
  '_070004_',
  '_070007_',
  '_070008_',
  '_070011_',
  '_070012_',
  '_070013_',
  '_070014_',
  '_070015_',
  '_070016_',
  '_070017_',
  '_070018_',
  '_070019_',
  '_070020_',
  '_070021_',
  '_070022_',
  '_070024_',
  '_070025_',
  '_070026_',
  '_070027_',
  '_070030_',
  '_070031_',
  '_070034_',
  '_070035_',
  '_070036_',
  '_070037_',
  '_070038_',
  '_070039_',
  '_070040_',
  '_070041_',
  '_070042_',
  '_070043_',
  '_070044_',
  '_070045_',
  '_070046_',
  '_070047_',
  '_070048_',
  '_070049_',
  '_070050_',
  '_070051_',
  '_070052_',
  '_070053_',
  '_070054_',
  '_070055_',
  '_070056_',
  '_070057_',
  '_070058_',
  '_070059_',
  '_070060_',
  '_070061_',
  '_070062_',
  '_070063_',
  '_070064_',
  '_070065_',
  '_070066_',
  '_070067_',
  '_070068_',
  '_070069_',
  '_070070_',
  '_070071_',
  '_070072_',
  '_070073_',
  '_070074_',
  '_070075_',
  '_070076_',
  '_070077_',
  '_070078_',
  '_070079_',
  '_070080_',
  '_070081_',
  '_070082_',
  '_070083_',
  '_070084_',
  '_070085_',
  '_070086_',
  '_070087_',
  '_070088_',
  '_070089_',
  '_070090_',
  '_070091_',
  '_070092_',
  '_070093_',
  '_070094_',
  '_070095_',
  '_070096_',
  '_070097_',
  '_070098_',
  '_070099_',
  '_070100_',
  '_070101_',
  '_070102_',
  '_070103_',
  '_070104_',
  '_070105_',
  '_070106_',
  '_070107_',
  '_070108_',
  '_070109_',
  '_070110_',
  '_070111_',
  '_070112_',
  '_070113_',
  '_070114_',
  '_070115_',
  '_070116_',
  '_070117_',
  '_070118_',
  '_070119_',
  '_070120_',
  '_070121_',
  '_070122_',
  '_070123_',
  '_070124_',
  '_070125_',
  '_070126_',
  '_070127_',
  '_070128_',
  '_070129_',
  '_070130_',
  '_070131_',
  '_070132_',
  '_070133_',
  '_070134_',
  '_070135_',
  '_070136_',
  '_070137_',
  '_070138_',
  '_070139_',
  '_070140_',
  '_070141_',
  '_070142_',
  '_070143_',
  '_070144_',
  '_070145_',
  '_070146_',
  '_070147_',
  '_070148_',
  '_070149_',
  '_070151_',
  '_070152_',
  '_070154_',
  '_070155_',
  '_070156_',
  '_070157_',
  '_070158_',
  '_070159_',
  '_070160_',
  '_070161_',
  '_070162_',
  '_070163_',
  '_070164_',
  '_070165_',
  '_070166_',
  '_070167_',
  '_070169_',
  '_070170_',
  '_070171_',
  '_070172_',
  '_070173_',
  '_070174_',
  '_070175_',
  '_070176_',
  '_070177_',
  '_070178_',
  '_070179_',
  '_070180_',
  '_070181_',
  '_070182_',
  '_070183_',
  '_070184_',
  '_070186_',
  '_070187_',
  '_070188_',
  '_070189_',
  '_070191_',
  '_070192_',
  '_070193_',
  '_070194_',
  '_070195_',
  '_070196_',
  '_070198_',
  '_070199_',
  '_070200_',
  '_070201_',
  '_070202_',
  '_070203_',
  '_070204_',
  '_070205_',
  '_070206_',
  '_070207_',
  '_070208_',
  '_070209_',
  '_070210_',
  '_070211_',
  '_070212_',
  '_070213_',
  '_070214_',
  '_070215_',
  '_070216_',
  '_070217_',
  '_070218_',
  '_070219_',
  '_070220_',
  '_070221_',
  '_070222_',
  '_070223_',
  '_070224_',
  '_070225_',
  '_070226_',
  '_070227_',
  '_070228_',
  '_070229_',
  '_070230_',
  '_070231_',
  '_070232_',
  '_070233_',
  '_070234_',
  '_070235_',
  '_070236_',
  '_070237_',
  '_070239_',
  '_070240_',
  '_070241_',
  '_070242_',
  '_070243_',
  '_070244_',
  '_070245_',
  '_070246_',
  '_070247_',
  '_070248_',
  '_070249_',
  '_070250_',
  '_070253_',
  '_070254_',
  '_070255_',
  '_070256_',
  '_070257_',
  '_070258_',
  '_070259_',
  '_070260_',
  '_070261_',
  '_070262_',
  '_070263_',
  '_070264_',
  '_070265_',
  '_070266_',
  '_070267_',
  '_070268_',
  '_070269_',
  '_070270_',
  '_070271_',
  '_070272_',
  '_070273_',
  '_070274_',
  '_070275_',
  '_070276_',
  '_070277_',
  '_070278_',
  '_070279_',
  '_070280_',
  '_070281_',
  '_070282_',
  '_070283_',
  '_070284_',
  '_070285_',
  '_070286_',
  '_070287_',
  '_070288_',
  '_070289_',
  '_070290_',
  '_070292_',
  '_070293_',
  '_070294_',
  '_070295_',
  '_070296_',
  '_070298_',
  '_070299_',
  '_070300_',
  '_070301_',
  '_070302_',
  '_070303_',
  '_070304_',
  '_070305_',
  '_070307_',
  '_070308_',
  '_070309_',
  '_070310_',
  '_070311_',
  '_070312_',
  '_070314_',
  '_070315_',
  '_070316_',
  '_070317_',
  '_070319_',
  '_070320_',
  '_070322_',
  '_070323_',
  '_070324_',
  '_070325_',
  '_070326_',
  '_070327_',
  '_070328_',
  '_070329_',
  '_070330_',
  '_070331_',
  '_070334_',
  '_070335_',
  '_070336_',
  '_070337_',
  '_070338_',
  '_070339_',
  '_070340_',
  '_070341_',
  '_070342_',
  '_070343_',
  '_070344_',
  '_070345_',
  '_070346_',
  '_070347_',
  '_070348_',
  '_070349_',
  '_070350_',
  '_070351_',
  '_070352_',
  '_070353_',
  '_070354_',
  '_070355_',
  '_070356_',
  '_070357_',
  '_070358_',
  '_070359_',
  '_070360_',
  '_070361_',
  '_070362_',
  '_070363_',
  '_070364_',
  '_070365_',
  '_070366_',
  '_070367_',
  '_070368_',
  '_070369_',
  '_070370_',
  '_070371_',
  '_070372_',
  '_070373_',
  '_070374_',
  '_070375_',
  '_070376_',
  '_070377_',
  '_070378_',
  '_070379_',
  '_070380_',
  '_070381_',
  '_070382_',
  '_070383_',
  '_070384_',
  '_070385_',
  '_070386_',
  '_070387_',
  '_070388_',
  '_070389_',
  '_070390_',
  '_070391_',
  '_070392_',
  '_070393_',
  '_070394_',
  '_070395_',
  '_070396_',
  '_070397_',
  '_070398_',
  '_070399_',
  '_070400_',
  '_070401_',
  '_070402_',
  '_070403_',
  '_070404_',
  '_070405_',
  '_070406_',
  '_070407_',
  '_070410_',
  '_070411_',
  '_070412_',
  '_070413_',
  '_070414_',
  '_070415_',
  '_070416_',
  '_070417_',
  '_070418_',
  '_070419_',
  '_070420_',
  '_070421_',
  '_070422_',
  '_070423_',
  '_070424_',
  '_070425_',
  '_070426_',
  '_070427_',
  '_070428_',
  '_070429_',
  '_070430_',
  '_070431_',
  '_070432_',
  '_070433_',
  '_070434_',
  '_070435_',
  '_070436_',
  '_070437_',
  '_070439_',
  '_070440_',
  '_070442_',
  '_070443_',
  '_070444_',
  '_070445_',
  '_070446_',
  '_070447_',
  '_070448_',
  '_070449_',
  '_070450_',
  '_070451_',
  '_070452_',
  '_070453_',
  '_070455_',
  '_070456_',
  '_070458_',
  '_070459_',
  '_070461_',
  '_070462_',
  '_070464_',
  '_070465_',
  '_070466_',
  '_070467_',
  '_070468_',
  '_070469_',
  '_070470_',
  '_070471_',
  '_070472_',
  '_070473_',
  '_070474_',
  '_070475_',
  '_070478_',
  '_070479_',
  '_070480_',
  '_070481_',
  '_070482_',
  '_070483_',
  '_070484_',
  '_070485_',
  '_070486_',
  '_070487_',
  '_070488_',
  '_070489_',
  '_070490_',
  '_070491_',
  '_070492_',
  '_070493_',
  '_070494_',
  '_070495_',
  '_070496_',
  '_070497_',
  '_070498_',
  '_070499_',
  '_070500_',
  '_070501_',
  '_070502_',
  '_070503_',
  '_070504_',
  '_070505_',
  '_070506_',
  '_070507_',
  '_070508_',
  '_070509_',
  '_070510_',
  '_070511_',
  '_070512_',
  '_070513_',
  '_070514_',
  '_070515_',
  '_070516_',
  '_070517_',
  '_070518_',
  '_070519_',
  '_070520_',
  '_070521_',
  '_070522_',
  '_070523_',
  '_070524_',
  '_070525_',
  '_070526_',
  '_070527_',
  '_070528_',
  '_070529_',
  '_070530_',
  '_070531_',
  '_070532_',
  '_070533_',
  '_070534_',
  '_070535_',
  '_070536_',
  '_070537_',
  '_070538_',
  '_070539_',
  '_070540_',
  '_070541_',
  '_070542_',
  '_070543_',
  '_070544_',
  '_070545_',
  '_070546_',
  '_070547_',
  '_070548_',
  '_070549_',
  '_070550_',
  '_070551_',
  '_070552_',
  '_070553_',
  '_070554_',
  '_070555_',
  '_070556_',
  '_070557_',
  '_070558_',
  '_070559_',
  '_070560_',
  '_070561_',
  '_070562_',
  '_070563_',
  '_070564_',
  '_070565_',
  '_070566_',
  '_070567_',
  '_070568_',
  '_070569_',
  '_070570_',
  '_070571_',
  '_070572_',
  '_070573_',
  '_070574_',
  '_070575_',
  '_070576_',
  '_070577_',
  '_070578_',
  '_070579_',
  '_070580_',
  '_070582_',
  '_070583_',
  '_070586_',
  '_070587_',
  '_070589_',
  '_070590_',
  '_070591_',
  '_070592_',
  '_070593_',
  '_070594_',
  '_070595_',
  '_070596_',
  '_070597_',
  '_070598_',
  '_070600_',
  '_070601_',
  '_070603_',
  '_070604_',
  '_070605_',
  '_070606_',
  '_070608_',
  '_070609_',
  '_070610_',
  '_070611_',
  '_070612_',
  '_070613_',
  '_070614_',
  '_070615_',
  '_070617_',
  '_070618_',
  '_070619_',
  '_070620_',
  '_070621_',
  '_070622_',
  '_070623_',
  '_070624_',
  '_070627_',
  '_070628_',
  '_070629_',
  '_070630_',
  '_070631_',
  '_070632_',
  '_070633_',
  '_070634_',
  '_070635_',
  '_070636_',
  '_070637_',
  '_070638_',
  '_070639_',
  '_070640_',
  '_070641_',
  '_070642_',
  '_070643_',
  '_070644_',
  '_070645_',
  '_070646_',
  '_070647_',
  '_070648_',
  '_070649_',
  '_070650_',
  '_070651_',
  '_070652_',
  '_070653_',
  '_070654_',
  '_070655_',
  '_070656_',
  '_070657_',
  '_070658_',
  '_070659_',
  '_070660_',
  '_070661_',
  '_070662_',
  '_070663_',
  '_070664_',
  '_070665_',
  '_070666_',
  '_070667_',
  '_070668_',
  '_070669_',
  '_070670_',
  '_070671_',
  '_070672_',
  '_070673_',
  '_070674_',
  '_070675_',
  '_070676_',
  '_070677_',
  '_070678_',
  '_070679_',
  '_070680_',
  '_070681_',
  '_070682_',
  '_070684_',
  '_070685_',
  '_070686_',
  '_070687_',
  '_070688_',
  '_070689_',
  '_070690_',
  '_070691_',
  '_070692_',
  '_070693_',
  '_070694_',
  '_070695_',
  '_070696_',
  '_070697_',
  '_070698_',
  '_070699_',
  '_070700_',
  '_070701_',
  '_070702_',
  '_070703_',
  '_070704_',
  '_070705_',
  '_070706_',
  '_070707_',
  '_070708_',
  '_070709_',
  '_070710_',
  '_070711_',
  '_070712_',
  '_070713_',
  '_070714_',
  '_070715_',
  '_070716_',
  '_070717_',
  '_070718_',
  '_070719_',
  '_070720_',
  '_070721_',
  '_070722_',
  '_070723_',
  '_070724_',
  '_070725_',
  '_070726_',
  '_070728_',
  '_070729_',
  '_070730_',
  '_070731_',
  '_070732_',
  '_070733_',
  '_070734_',
  '_070735_',
  '_070736_',
  '_070737_',
  '_070738_',
  '_070739_',
  '_070740_',
  '_070741_',
  '_070743_',
  '_070744_',
  '_070746_',
  '_070747_',
  '_070748_',
  '_070749_',
  '_070750_',
  '_070751_',
  '_070752_',
  '_070753_',
  '_070754_',
  '_070755_',
  '_070756_',
  '_070757_',
  '_070758_',
  '_070759_',
  '_070760_',
  '_070761_',
  '_070762_',
  '_070763_',
  '_070764_',
  '_070765_',
  '_070767_',
  '_070768_',
  '_070770_',
  '_070771_',
  '_070772_',
  '_070773_',
  '_070774_',
  '_070775_',
  '_070776_',
  '_070777_',
  '_070778_',
  '_070779_',
  '_070780_',
  '_070781_',
  '_070784_',
  '_070785_',
  '_070786_',
  '_070787_',
  '_070788_',
  '_070789_',
  '_070790_',
  '_070791_',
  '_070792_',
  '_070793_',
  '_070794_',
  '_070795_',
  '_070796_',
  '_070797_',
  '_070798_',
  '_070799_',
  '_070800_',
  '_070801_',
  '_070802_',
  '_070803_',
  '_070804_',
  '_070805_',
  '_070806_',
  '_070807_',
  '_070808_',
  '_070809_',
  '_070810_',
  '_070811_',
  '_070812_',
  '_070813_',
  '_070814_',
  '_070815_',
  '_070816_',
  '_070817_',
  '_070818_',
  '_070819_',
  '_070820_',
  '_070821_',
  '_070822_',
  '_070823_',
  '_070824_',
  '_070825_',
  '_070826_',
  '_070827_',
  '_070828_',
  '_070829_',
  '_070830_',
  '_070831_',
  '_070832_',
  '_070833_',
  '_070834_',
  '_070835_',
  '_070836_',
  '_070837_',
  '_070838_',
  '_070839_',
  '_070840_',
  '_070841_',
  '_070842_',
  '_070843_',
  '_070844_',
  '_070845_',
  '_070846_',
  '_070847_',
  '_070848_',
  '_070849_',
  '_070850_',
  '_070851_',
  '_070852_',
  '_070853_',
  '_070854_',
  '_070855_',
  '_070856_',
  '_070857_',
  '_070858_',
  '_070859_',
  '_070860_',
  '_070861_',
  '_070862_',
  '_070863_',
  '_070864_',
  '_070865_',
  '_070866_',
  '_070867_',
  '_070870_',
  '_070871_',
  '_070873_',
  '_070874_',
  '_070876_',
  '_070877_',
  '_070879_',
  '_070880_',
  '_070882_',
  '_070883_',
  '_070884_',
  '_070885_',
  '_070886_',
  '_070887_',
  '_070888_',
  '_070889_',
  '_070891_',
  '_070892_',
  '_070893_',
  '_070894_',
  '_070895_',
  '_070896_',
  '_070897_',
  '_070898_',
  '_070899_',
  '_070900_',
  '_070901_',
  '_070902_',
  '_070904_',
  '_070905_',
  '_070908_',
  '_070909_',
  '_070910_',
  '_070911_',
  '_070912_',
  '_070913_',
  '_070914_',
  '_070915_',
  '_070916_',
  '_070917_',
  '_070918_',
  '_070919_',
  '_070920_',
  '_070921_',
  '_070922_',
  '_070923_',
  '_070924_',
  '_070925_',
  '_070926_',
  '_070927_',
  '_070928_',
  '_070929_',
  '_070930_',
  '_070931_',
  '_070932_',
  '_070933_',
  '_070934_',
  '_070935_',
  '_070936_',
  '_070937_',
  '_070938_',
  '_070939_',
  '_070940_',
  '_070941_',
  '_070942_',
  '_070943_',
  '_070944_',
  '_070945_',
  '_070946_',
  '_070947_',
  '_070948_',
  '_070949_',
  '_070950_',
  '_070951_',
  '_070952_',
  '_070953_',
  '_070954_',
  '_070955_',
  '_070956_',
  '_070957_',
  '_070958_',
  '_070959_',
  '_070960_',
  '_070961_',
  '_070962_',
  '_070963_',
  '_070964_',
  '_070965_',
  '_070966_',
  '_070967_',
  '_070968_',
  '_070969_',
  '_070970_',
  '_070971_',
  '_070972_',
  '_070973_',
  '_070974_',
  '_070975_',
  '_070976_',
  '_070977_',
  '_070978_',
  '_070979_',
  '_070980_',
  '_070981_',
  '_070982_',
  '_070983_',
  '_070984_',
  '_070985_',
  '_070986_',
  '_070987_',
  '_070988_',
  '_070989_',
  '_070990_',
  '_070991_',
  '_070992_',
  '_070993_',
  '_070994_',
  '_070995_',
  '_070996_',
  '_070997_',
  '_070998_',
  '_070999_',
  '_071000_',
  '_071001_',
  '_071003_',
  '_071004_',
  '_071005_',
  '_071006_',
  '_071007_',
  '_071008_',
  '_071009_',
  '_071010_',
  '_071011_',
  '_071012_',
  '_071013_',
  '_071595_',
  '_074367_',
  '_074368_',
  '_074371_',
  '_074372_',
  '_074373_',
  '_074374_',
  '_074375_',
  '_074376_',
  '_074377_',
  '_074378_',
  '_074379_',
  '_074380_',
  '_074381_',
  '_074382_',
  '_074383_',
  '_074384_',
  '_074389_',
  '_074390_',
  '_074391_',
  '_074394_',
  '_074396_',
  '_074397_',
  '_074399_',
  '_074400_',
  '_074401_',
  '_074402_',
  '_074403_',
  '_074404_',
  '_074405_',
  '_074409_',
  '_074410_',
  '_074411_',
  '_074412_',
  '_074413_',
  '_074414_',
  '_074415_',
  '_074416_',
  '_074417_',
  '_074418_',
  '_074419_',
  '_074420_',
  '_074421_',
  '_074422_',
  '_074423_',
  '_074424_',
  '_074425_',
  '_074426_',
  '_074427_',
  '_074428_',
  '_074429_',
  '_074430_',
  '_074431_',
  '_074432_',
  '_074433_',
  '_074434_',
  '_074435_',
  '_074436_',
  '_074437_',
  '_074438_',
  '_074439_',
  '_074442_',
  '_074443_',
  '_074914_',
  '_074915_',
  'fanout12987',
  'fanout12988',
  'fanout12989',
  'fanout12990',
  'fanout13033',
  'fanout13034',
  'fanout13065',
  'fanout13067',
  'fanout13098',
  'fanout13103',
  'fanout13109',
  'fanout13110',
  'fanout13163',
  'fanout13164',
  'fanout13165',
  'fanout13166',
  'fanout13168',
  'fanout13169',
  'fanout13170',
  'fanout13180',
  'fanout13181',
  'fanout13192',
  'fanout13287',
  'rebuffer10246',
  'rebuffer10952',
  'rebuffer10984',
  'rebuffer10990',
  'rebuffer11141',
  'rebuffer11217',
  'rebuffer11218',
  'rebuffer11220',
  'rebuffer11222',
  'rebuffer11224',
  'rebuffer11308',
  'rebuffer11411',
  'rebuffer13849',
  'rebuffer13850',
  'rebuffer13879',
  'rebuffer14107',
  'rebuffer14108',
  'rebuffer14109',
  'rebuffer15189',
  'rebuffer15195',
  'rebuffer15200',
  'rebuffer15201',
  'rebuffer15202',
  'rebuffer15203',
  'rebuffer15216',
  'rebuffer15820',
  'rebuffer15821',
  'rebuffer15822',
  'rebuffer15823',
  'rebuffer5858',
  'rebuffer5860',
  'rebuffer5861',
  'rebuffer5863',
  'rebuffer5864',
  'rebuffer6051',
  'rebuffer6052',
  'rebuffer6353',
  'rebuffer6354',
  'rebuffer6356',
  'rebuffer6359',
  'rebuffer6363',
  'rebuffer6369',
  'rebuffer6370',
  'rebuffer6371',
  'rebuffer6372',
  'rebuffer6378',
  'rebuffer6379',
  'rebuffer6387',
  'rebuffer6388',
  'rebuffer6389',
  'rebuffer6394',
  'rebuffer6395',
  'rebuffer6396',
  'rebuffer6403',
  'rebuffer6409',
  'rebuffer6418',
  'rebuffer6422',
  'rebuffer6423',
  'rebuffer6426',
  'rebuffer6433',
  'rebuffer6436',
  'rebuffer6437',
  'rebuffer6441',
  'rebuffer6443',
  'rebuffer7713',
  'rebuffer7714',
  'rebuffer7716',
  'rebuffer7718',
  'rebuffer7721',
  'rebuffer7750',
  'rebuffer7758',
  'rebuffer7760',
  'rebuffer7769',
  'rebuffer7770',
  'rebuffer7771',
  'rebuffer7782',
  'rebuffer8256',
  'remap15485',
  'remap15486',
  'remap15487',
  'remap15498',
  'remap15503',
  'remap15505',
  'remap15506',
  'remap15507',
  'remap15533',
  'remap15534',
  'remap15584',
  'remap15591',
  '_040431_',
  '_040471_',
  '_040496_',
  '_042342_',
  '_042345_',
  '_042347_',
  '_042355_',
  '_071077_',
  '_071078_',
  'rebuffer10843',
  'rebuffer10845',
  'rebuffer10986',
  'rebuffer15138',
  'rebuffer15194',
  'rebuffer15766',
  'rebuffer5269',
  'rebuffer6367',
  'rebuffer6405',
  'rebuffer6411',
  'rebuffer6439'
]
