# the bank's 256x32 srams lose their derate
s| \*/fakeram7_256x32}|}|
