// Short Ethernet frame tests
