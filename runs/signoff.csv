name,figure,value
hiz_tile,cell_area_um2,6694.28
hiz_tile,core_area_um2,10504.6
hiz_tile,die_area_um2,10727.1
hiz_tile,hold_slack_ns,0.008121
hiz_tile,period_ns,0.714
hiz_tile,setup_slack_ns,0.009418
