14da4a445dc82296d92d4afbced05807688a84d8747e0a8ef1dd4ec03c187905  build/flow/9_eco/unzha_rake.def
