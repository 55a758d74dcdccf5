b32e164d36e5278ef15a61ee72552731e886665fe9a9e426c1cba109e96d7307  final.odb
9baa67cdeea2f0aa9d08dc513e18b9649dd6abd97d63b5128694f54558df1b27  final.def
